// Bit flips and word reads that the testbench places into the SRAM models
package tlb_inject_pkg;

  // TARGETS
  // A target is one (kind, first, way) of the bench's word reads and flips.
  // Kind 0 names a page way of a bank, any other kind an upper way of a copy.
  localparam int FIRSTS  = 2;
  localparam int WAYS    = 16;
  localparam int TARGETS = 2 * FIRSTS * WAYS;

  function automatic int target_of(int kind, int first, int way);
    if (first < 0 || first >= FIRSTS || way < 0 || way >= WAYS)
      return -1;
    return ((kind == 0 ? 0 : 1) * FIRSTS + first) * WAYS + way;
  endfunction

  function automatic void key_list(int kind, int first, int way, ref string keys [$]);
    keys.delete();
    case (kind)
      0: begin
        keys.push_back($sformatf("g_bank[%0d]", first));
        keys.push_back($sformatf("g_way[%0d]", way));
        keys.push_back("page_sram");
      end
      default: begin
        keys.push_back($sformatf("g_copy[%0d]", first));
        keys.push_back($sformatf("g_way[%0d]", way));
        keys.push_back("upper_sram");
      end
    endcase
  endfunction

  // PENDING FLIPS
  typedef struct {
    int           target;
    int           addr;
    logic [127:0] mask;
  } flip_t;

  flip_t flips[$];

  // WORD READS
  // The models skip the bench access while no read or flip is pending, so
  // peek_done starts high.
  int             peek_target = -1;
  int             peek_addr;
  logic [127:0]   peek_data;
  bit             peek_done = 1'b1;

  function automatic bit pending();
    return !peek_done || flips.size() != 0;
  endfunction

  // PATH MATCHING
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

  // A model takes every target whose keys all occur in its instance path.
  // Flat netlists keep the bench's names inside escaped instance names, so
  // the match is by substring and not by hierarchy.
  function automatic bit [TARGETS-1:0] targets_of(string path);
    bit [TARGETS-1:0] taken;
    string            keys[$];
    taken = '0;
    for (int kind = 0; kind < 2; kind++)
      for (int first = 0; first < FIRSTS; first++)
        for (int way = 0; way < WAYS; way++) begin
          key_list(kind, first, way, keys);
          taken[target_of(kind, first, way)] = has_keys(path, keys);
        end
    return taken;
  endfunction

  // REQUESTS
  function automatic void flip(int target, int addr, logic [127:0] mask);
    flip_t entry;
    entry.target = target;
    entry.addr = addr;
    entry.mask = mask;
    flips.push_back(entry);
  endfunction

  function automatic void peek(int target, int addr);
    peek_target = target;
    peek_addr = addr;
    peek_done = 1'b0;
  endfunction

endpackage
