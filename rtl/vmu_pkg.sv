package vmu_pkg;

  // sizing
  parameter int PENDING_LINES = 24;
  parameter int ENTRY_W = 5;

  // queues and credits
  parameter int LQ_SLOTS = 128;
  parameter int SLOT_W = 7;
  parameter int SDQ_SLOTS = 64;
  parameter int SDQ_W = 6;
  parameter int REQ_CREDITS = 8;
  parameter int ST_CREDITS = 2;
  parameter int RET_CREDITS = 4;
  parameter int REFILL_CREDITS = 2;

  // write-through queue and AXI writes
  parameter int WRITE_ENTRIES = 8;
  parameter int WRITES_OUTSTANDING = 255;

  // scan
  parameter int BANK_SCAN = 2;
  parameter int TOP_SCAN = 4;
  parameter int SCAN_PORTS = TOP_SCAN + 4 * BANK_SCAN;

  // bank request operations
  parameter logic [1:0] OP_LOAD = 2'd0;
  parameter logic [1:0] OP_STORE = 2'd1;
  parameter logic [1:0] OP_PROBE = 2'd2;

endpackage
