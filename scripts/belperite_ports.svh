// CLOCK, RESET AND SCAN
logic         clk;
logic         rst_n;
logic         scan_en;
logic [15:0]  scan_in;
logic [15:0]  scan_out;

// INSTRUCTION PORT
logic         ins_req_valid;
logic         ins_req_ready;
logic [63:0]  ins_req_vaddr;
logic [3:0]   ins_req_asi;
logic [5:0]   ins_req_tag;
logic         ins_rsp_valid;
logic [5:0]   ins_rsp_tag;
logic [1:0]   ins_rsp_status;
logic [39:0]  ins_rsp_frame;
logic [5:0]   ins_rsp_flags;

// OPERAND PORT
logic         opd_req_valid;
logic         opd_req_ready;
logic [63:0]  opd_req_vaddr;
logic [3:0]   opd_req_asi;
logic [5:0]   opd_req_tag;
logic         opd_rsp_valid;
logic [5:0]   opd_rsp_tag;
logic [1:0]   opd_rsp_status;
logic [39:0]  opd_rsp_frame;
logic [5:0]   opd_rsp_flags;

// WALK ENGINE
logic         walk_req_valid;
logic         walk_req_ready;
logic [1:0]   walk_req_kind;
logic [4:0]   walk_req_id;
logic [3:0]   walk_req_asi;
logic [63:12] walk_req_vaddr;
logic [47:0]  walk_req_data;
logic         walk_fill_valid;
logic         walk_fill_ready;
logic [2:0]   walk_fill_kind;
logic [4:0]   walk_fill_id;
logic [39:0]  walk_fill_frame;
logic [5:0]   walk_fill_page_flags;
logic [39:0]  walk_fill_origin;
logic [5:0]   walk_fill_seg_flags;
logic [11:0]  walk_fill_ways;

// FABRIC
logic         fab_bcast_valid;
logic         fab_bcast_ready;
logic [1:0]   fab_bcast_kind;
logic [39:0]  fab_bcast_origin;
logic [63:12] fab_bcast_vaddr;
logic         fab_quiesce_req;
logic         fab_quiesce_ack;
