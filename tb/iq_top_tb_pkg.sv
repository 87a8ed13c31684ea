// Constants, records and helpers of the top-level testbench.
package iq_top_tb_pkg;

  // SIZES
  localparam int LANES      = 6;
  localparam int SLICES     = 8;
  localparam int SLOTS      = 18;
  localparam int PORT_SLOTS = 9;
  localparam int TAGS       = 512;
  localparam int MISS_IDS   = 8;
  localparam int MAX_OPS    = 32768;
  localparam int MAX_LOADS  = 16384;
  localparam int NONE       = -1;

  // PORT CLASSES
  localparam int PC_ALU     = 0;
  localparam int PC_LOAD    = 1;
  localparam int PC_STORE   = 2;
  localparam int PC_COMPLEX = 3;

  // OP CLASSES
  localparam logic [2:0] CLS_ALU    = 3'd0;
  localparam logic [2:0] CLS_SHIFT  = 3'd1;
  localparam logic [2:0] CLS_BRANCH = 3'd2;
  localparam logic [2:0] CLS_MOVE   = 3'd3;
  localparam logic [2:0] CLS_LOAD   = 3'd4;
  localparam logic [2:0] CLS_STORE  = 3'd5;
  localparam logic [2:0] CLS_MUL    = 3'd6;
  localparam logic [2:0] CLS_DIV    = 3'd7;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_LATENCY     = 12'h008;
  localparam logic [11:0] REG_CONTROL     = 12'h00C;
  localparam logic [11:0] REG_PICKS       = 12'h010;
  localparam logic [11:0] REG_MISSES      = 12'h014;
  localparam logic [11:0] REG_FILLS       = 12'h018;
  localparam logic [11:0] REG_COMPLETIONS = 12'h01C;
  localparam logic [11:0] REG_OCC0        = 12'h020;

  localparam logic [31:0] ID_VALUE      = 32'h4C49_5131;
  localparam logic [31:0] LATENCY_RESET = 32'hC314_1111;

  // AHB RESPONSES SEEN BY THE MASTER
  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_HUNG    = 3;

  // LOAD VERDICTS
  localparam int VERDICT_PENDING = 0;
  localparam int VERDICT_HIT     = 1;
  localparam int VERDICT_MISS    = 2;
  localparam int VERDICT_NONE    = 3;   // no report came, which the top takes as a hit

  // EXECUTION-SIDE JUDGMENT OF AN ISSUE
  localparam int JUDGE_NONE     = 0;
  localparam int JUDGE_PENDING  = 1;    // a slot of its vector has no report yet
  localparam int JUDGE_EXECUTE  = 2;
  localparam int JUDGE_DISCARD  = 3;

  // LOAD PIPE ANSWER TO A DISCARDED LOAD
  localparam int DISCARDED_REPORT = 0;  // reported as any other load
  localparam int DISCARDED_SILENT = 1;  // no report
  localparam int DISCARDED_MISS   = 2;  // reported as a miss with a fill buffer

  // One micro-op, from creation by a test to its completion
  typedef struct {
    bit        sent;
    bit        done;
    bit        lost;          // dropped by a core reset
    bit [2:0]  cls;
    int        pclass;
    bit        has_dst;       // a producer, with disp_dst_valid high
    bit [8:0]  tag;
    int        dst_of;        // without a destination: send this op's tag on disp_dst, or NONE
    int        src0;          // producer, or NONE
    int        src1;
    bit [8:0]  src0_tag;
    bit [8:0]  src1_tag;
    bit        src0_ready;
    bit        src1_ready;
    int        lat;
    int        sent_cycle;
    int        issues;
    int        first_issue;
    int        last_issue;
    int        slice;
    bit [17:0] last_vec;
    int        first_load;    // load record of the first issue of a load
    int        last_load;     // load record of the last issue of a load
    int        discards;      // issues that the execution side discarded
    int        judgment;      // execution side's judgment of the last issue
    int        repick_after;  // a reissue is picked after this cycle
    bit        last_replay;   // last issue was the pick after a fill
    bit        rearmed;       // a fill has re-armed this missed load
    int        done_cycle;
    int        miss_plan;     // coming issues to report as misses
    int        fill_delay;    // cycles from report to fill, NONE holds it
  } op_t;

  // One issue of a load, which owns a slot until its verdict
  typedef struct {
    int uid;
    int cycle;
    int port;
    int slot;
    int verdict;
    int miss_id;
    bit replay;
    bit held;                 // the load took the miss identifier
    bit discarded;            // the execution side discarded this issue
    int fill_cycle;           // fill of its miss identifier
  } load_t;

  function automatic int port_class_of(logic [2:0] cls);
    if (cls <= CLS_MOVE) return PC_ALU;
    if (cls == CLS_LOAD) return PC_LOAD;
    if (cls == CLS_STORE) return PC_STORE;
    return PC_COMPLEX;
  endfunction

  function automatic int slice_class_of(int s);
    if (s < 4) return PC_ALU;
    if (s < 6) return PC_LOAD;
    if (s == 6) return PC_STORE;
    return PC_COMPLEX;
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int n = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i] === 1'b1) n++;
    end
    return n;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Latency nibble of an op class, with 0 taken as 1
  function automatic int latency_of(logic [31:0] table_value, logic [2:0] cls);
    int nibble = int'(table_value[4*cls +: 4]);
    return (nibble == 0) ? 1 : nibble;
  endfunction

  // A conditional of two string literals would pad the shorter one
  function automatic string text_if(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Payload carries the uid and a check byte
  function automatic logic [31:0] payload_of(int uid);
    logic [23:0] low = 24'(uid);
    return {low[7:0] ^ 8'h96, low};
  endfunction

endpackage
