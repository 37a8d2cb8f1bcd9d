// Bit flips and word reads that the testbench places into the SRAM models
package tlb_inject_pkg;

  // PENDING FLIPS
  // A model applies every entry whose keys all occur in its instance path.
  typedef struct {
    string          keys[$];
    int             addr;
    logic [127:0]   mask;
  } flip_t;

  flip_t flips[$];

  // WORD READS
  string          peek_keys[$];
  int             peek_addr;
  logic [127:0]   peek_data;
  bit             peek_done;

  // Byte compares, because a substring per position made the peeks most of a run's time.
  function automatic bit has_key(string path, string key);
    int n;
    bit same;
    n = key.len();
    for (int i = 0; i + n <= path.len(); i++) begin
      same = 1'b1;
      for (int j = 0; j < n && same; j++)
        same = path[i + j] == key[j];
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit has_keys(string path, string keys[$]);
    if (keys.size() == 0)
      return 1'b0;
    foreach (keys[i]) begin
      if (!has_key(path, keys[i]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void flip(string keys[$], int addr, logic [127:0] mask);
    flip_t entry;
    entry.keys = keys;
    entry.addr = addr;
    entry.mask = mask;
    flips.push_back(entry);
  endfunction

  function automatic void peek(string keys[$], int addr);
    peek_keys = keys;
    peek_addr = addr;
    peek_done = 1'b0;
  endfunction

endpackage
