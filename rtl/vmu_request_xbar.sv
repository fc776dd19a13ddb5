module vmu_request_xbar
  import vmu_pkg::*;
(
  // access unit issue register
  input  logic [3:0] iss_select,
  input  logic iss_store,
  input  logic [34:0] iss_addr,

  // refill-ahead probe issue register
  input  logic [3:0] probe_select,
  input  logic [33:0] probe_line,

  output logic [3:0] req_valid,
  output logic [4*2-1:0] req_op,
  output logic [4*35-1:0] req_addr
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic take_access;
    logic take_probe;

    // the access unit first; the issue stage never sends both to one bank
    assign take_access = iss_select[b];
    assign take_probe = probe_select[b] && !take_access;

    assign req_valid[b] = take_access || take_probe;
    assign req_op[2*b +: 2] = take_access ? (iss_store ? OP_STORE : OP_LOAD) : OP_PROBE;
    assign req_addr[35*b +: 35] = take_access ? iss_addr : {probe_line, 1'b0};
  end

endmodule
