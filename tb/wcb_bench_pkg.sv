`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// wcb_bench_pkg.sv    Types and address helpers of the testbench
// ----------------------------------------------------------------------------
package wcb_bench_pkg;

  // ==========================================================================
  // Message codes
  // ==========================================================================
  localparam bit [1:0] OPCODE_RDOWN        = 2'd0;
  localparam bit [1:0] OPCODE_ITOMWR       = 2'd1;
  localparam bit [1:0] OPCODE_DIRTYEVICT   = 2'd2;
  localparam bit       OPCODE_RSPIHITI     = 1'b0;
  localparam bit       OPCODE_RSPIFWDM     = 1'b1;
  localparam bit [1:0] OPCODE_GO           = 2'd0;
  localparam bit [1:0] OPCODE_GO_WRITEPULL = 2'd1;

  // host view of a line request
  localparam int REQUEST_NONE   = 0;
  localparam int REQUEST_RDOWN  = 1;
  localparam int REQUEST_ITOMWR = 2;
  localparam int REQUEST_EVICT  = 3;

  // host message kinds
  localparam int MESSAGE_SNOOP     = 0;
  localparam int MESSAGE_GO        = 1;
  localparam int MESSAGE_PULL      = 2;
  localparam int MESSAGE_FILL      = 3;
  localparam int MESSAGE_RAW_RSP   = 4;
  localparam int MESSAGE_RAW_DATA  = 5;
  localparam int MESSAGE_LATE_FILL = 6;

  // channel numbers, d2h and h2d
  localparam int CHANNEL_REQ  = 0;
  localparam int CHANNEL_RSP  = 1;
  localparam int CHANNEL_DATA = 2;
  localparam int CHANNEL_SNP  = 0;
  localparam int CHANNEL_HRSP = 1;
  localparam int CHANNEL_FILL = 2;

  // fill credit latency in edges
  localparam int FILL_CREDIT_EDGES = 3;

  // beat patterns of the generator
  localparam int PATTERN_FULL    = 0;
  localparam int PATTERN_PARTIAL = 1;
  localparam int PATTERN_HALF    = 2;
  localparam int PATTERN_RANDOM  = 3;

  // buffer layouts of the generator
  localparam int LAYOUT_2MB = 0;
  localparam int LAYOUT_4KB = 1;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONFIG          = 12'h004;
  localparam bit [11:0] REG_ENABLE          = 12'h008;
  localparam bit [11:0] REG_STATUS          = 12'h00C;
  localparam bit [11:0] REG_ERROR           = 12'h010;
  localparam bit [11:0] REG_SNAPSHOT        = 12'h014;
  localparam bit [11:0] REG_ACCEPTED_BEATS  = 12'h020;
  localparam bit [11:0] REG_ACCEPTED_LINES  = 12'h024;
  localparam bit [11:0] REG_RETIRED_LINES   = 12'h028;
  localparam bit [11:0] REG_LINES_IN_FLIGHT = 12'h02C;
  localparam bit [11:0] REG_REQ_RDOWN       = 12'h030;
  localparam bit [11:0] REG_REQ_ITOMWR      = 12'h034;
  localparam bit [11:0] REG_REQ_DIRTYEVICT  = 12'h038;
  localparam bit [11:0] REG_SNOOP_HITS      = 12'h03C;
  localparam bit [11:0] REG_SNOOP_FORWARDS  = 12'h040;
  localparam bit [11:0] REG_REPLAYS         = 12'h044;
  localparam bit [11:0] REG_SNOOPS          = 12'h048;

  // counters and their shadows, ACCEPTED_BEATS to SNOOPS
  localparam int        COUNTER_REGISTERS   = 11;

  localparam bit [31:0] ID_VALUE            = 32'h5743_4203;

  // ==========================================================================
  // Transfers
  // ==========================================================================
  typedef struct {
    int         serial;
    longint     order;
    bit [29:0]  address;
    bit [63:0]  mask;
    bit [511:0] data;
    bit [3:0]   stream;
    longint     not_before;
    longint     edge_accepted;
  } beat_t;

  typedef struct {
    int         kind;
    int         channel;
    longint     due;
    bit [29:0]  address;
    bit [6:0]   cqid;
    bit [11:0]  uqid;
    bit [1:0]   opcode;
    bit         write_intent;
    bit         second;
    bit [511:0] payload;
  } host_message_t;

  // a snoop placed relative to a host event of a line
  typedef struct {
    string      event_name;
    bit [29:0]  event_address;
    bit [29:0]  address;
    int         offset;
  } anchor_t;

  // ==========================================================================
  // Host state of one line address
  // ==========================================================================
  class LineRecord;
    bit [29:0] address;
    beat_t     pending[$];
    int        request;
    bit [6:0]  cqid;
    longint    request_edge;
    longint    go_due;
    bit        fill_sent;
    bit        go_sent;
    longint    go_edge;
    bit        owned;
    bit        owned_maybe;
    bit        pull_sent;
    bit [11:0] pull_uqid;
    longint    pull_edge;
    longint    evict_edge;
    bit        drain;
    bit        first_request;
    int        snoops_open;
    int        writes_open;
    int        forwards_open;
    int        round_trip;
    int        evict_round_trip;
    int        fill_lead;
    int        requests_seen;
    int        forwards_seen;
    int        writebacks_seen;
    longint    due_at;
    int        last_opcode;
    int        go_extra;
    int        fill_extra;
    int        fill_after_go;
    bit        late_fill;
    longint    fill_edge;

    function new(bit [29:0] a);
      address          = a;
      request          = REQUEST_NONE;
      cqid             = 0;
      request_edge     = 0;
      go_due           = 0;
      fill_sent        = 0;
      go_sent          = 0;
      go_edge          = 0;
      owned            = 0;
      owned_maybe      = 0;
      pull_sent        = 0;
      pull_uqid        = 0;
      pull_edge        = 0;
      evict_edge       = 0;
      drain            = 0;
      first_request    = 1;
      snoops_open      = 0;
      writes_open      = 0;
      forwards_open    = 0;
      round_trip       = 0;
      evict_round_trip = 0;
      fill_lead        = -1;
      requests_seen    = 0;
      forwards_seen    = 0;
      writebacks_seen  = 0;
      due_at           = 0;
      last_opcode      = -1;
      go_extra         = 0;
      fill_extra       = 0;
      fill_after_go    = 0;
      late_fill        = 0;
      fill_edge        = 0;
    endfunction
  endclass

  // ==========================================================================
  // One snoop of the second agent
  // ==========================================================================
  class SnoopRecord;
    bit [11:0]  uqid;
    bit [29:0]  address;
    longint     edge_sent;
    bit         owned_at;
    bit         maybe_at;
    bit         evict_at;
    bit         drain_at;
    bit         token_holder;
    bit         write_intent;
    bit [63:0]  write_mask;
    bit [511:0] write_data;
    bit         response_seen;
    bit         forward;
    bit         data_seen;
    longint     response_edge;
    longint     data_edge;

    function new();
      uqid          = 0;
      address       = 0;
      edge_sent     = 0;
      owned_at      = 0;
      maybe_at      = 0;
      evict_at      = 0;
      drain_at      = 0;
      token_holder  = 0;
      write_intent  = 0;
      write_mask    = 0;
      write_data    = 0;
      response_seen = 0;
      forward       = 0;
      data_seen     = 0;
      response_edge = 0;
      data_edge     = 0;
    endfunction
  endclass

  // ==========================================================================
  // Address fold
  // ==========================================================================
  function automatic bit [3:0] fold_vector16(int k);
    case (k)
      0:       return 4'b0001;
      1:       return 4'b0010;
      2:       return 4'b0100;
      3:       return 4'b1000;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic bit [2:0] fold_vector8(int k);
    case (k)
      0:       return 3'b001;
      1:       return 3'b010;
      2:       return 3'b100;
      default: return 3'b111;
    endcase
  endfunction

  // CQID bits 6:2 ({bank, set}) of the entries that can hold a line
  function automatic bit [4:0] entry_prefix(bit [29:0] a, int sets);
    bit [3:0] set16;
    bit [2:0] set8;
    if (sets == 8) begin
      set8 = a[3:1];
      for (int j = 4; j < 30; j++) begin
        if (a[j]) set8 = set8 ^ fold_vector8(j % 4);
      end
      return {a[0], 1'b0, set8};
    end
    set16 = a[4:1];
    for (int j = 5; j < 30; j++) begin
      if (a[j]) set16 = set16 ^ fold_vector16(j % 5);
    end
    return {a[0], set16};
  endfunction

  // ==========================================================================
  // Byte helpers
  // ==========================================================================
  function automatic int popcount64(bit [63:0] m);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++) n += m[i];
    return n;
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] m);
    bit [511:0] wide;
    for (int i = 0; i < 64; i++) wide[8*i +: 8] = {8{m[i]}};
    return wide;
  endfunction

  function automatic bit [511:0] merge_bytes(bit [511:0] line, bit [511:0] data, bit [63:0] m);
    bit [511:0] wide;
    wide = byte_mask(m);
    return (line & ~wide) | (data & wide);
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic bit [511:0] pattern_line(bit [63:0] seed);
    bit [511:0] line;
    for (int i = 0; i < 8; i++) line[64*i +: 64] = mix64(seed * 8 + i + 1);
    return line;
  endfunction

endpackage
