// Send side of the CXL link with the queues and credit counters of the five outbound channels.
module cxl_egress
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // NDR FROM THE ENGINE
  input  logic ndr_valid,
  output logic ndr_ready,
  input  logic [2:0] ndr_opcode,
  input  logic [15:0] ndr_tag,

  // DRS LINES FROM THE MEMORY PORT
  input  logic drs_valid,
  output logic drs_ready,
  input  logic [15:0] drs_tag,
  input  logic [SLOT_BITS-1:0] drs_slot,
  input  logic drs_poison,

  // DRS WITH ZERO DATA FROM THE ENGINE
  input  logic drs_zero_valid,
  output logic drs_zero_ready,
  input  logic [15:0] drs_zero_tag,

  // D2H REQ FROM THE ENGINE
  input  logic d2h_req_valid,
  output logic d2h_req_ready,
  input  logic [4:0] d2h_req_opcode,
  input  logic [ENTRY_BITS-1:0] d2h_req_entry,
  input  logic [LINE_ADDR_BITS-1:0] d2h_req_addr,

  // D2H RSP FROM THE ENGINE
  input  logic d2h_rsp_valid,
  output logic d2h_rsp_ready,
  input  logic [4:0] d2h_rsp_opcode,
  input  logic [11:0] d2h_rsp_uqid,

  // D2H DATA FROM THE ENGINE
  input  logic d2h_data_valid,
  output logic d2h_data_ready,
  input  logic [11:0] d2h_data_uqid,
  input  logic [DEVICE_SLOT_BITS-1:0] d2h_data_slot,
  input  logic d2h_data_bogus,
  input  logic d2h_data_zero,                    // no line to send, two zero beats
  input  logic [ENTRY_BITS-1:0] d2h_data_entry,
  output logic d2h_data_sent,                    // pulse, with the first beat on the port
  output logic [ENTRY_BITS-1:0] d2h_data_sent_entry,

  // OUTBOUND BUFFER READERS
  output logic drs_read_request,
  output logic [SLOT_BITS-1:0] drs_read_slot,
  input  logic drs_read_grant,
  input  logic drs_beat_valid,
  output logic data_read_request,
  output logic [SLOT_BITS-1:0] data_read_slot,
  input  logic data_read_grant,
  input  logic data_beat_valid,
  input  logic beat_last,
  input  logic [DATA_BITS-1:0] beat_data,

  // S2M NDR PORT
  output logic cxl_s2m_ndr_valid,
  output logic [2:0] cxl_s2m_ndr_opcode,
  output logic [15:0] cxl_s2m_ndr_tag,
  input  logic cxl_s2m_ndr_crd,

  // S2M DRS PORT
  output logic cxl_s2m_drs_valid,
  output logic [15:0] cxl_s2m_drs_tag,
  output logic [DATA_BITS-1:0] cxl_s2m_drs_data,
  output logic cxl_s2m_drs_poison,
  output logic cxl_s2m_drs_last,
  input  logic cxl_s2m_drs_crd,

  // D2H REQ PORT
  output logic cxl_d2h_req_valid,
  output logic [4:0] cxl_d2h_req_opcode,
  output logic [ENTRY_BITS-1:0] cxl_d2h_req_cqid,     // CQID[5:0], upper bits are zero
  output logic [LINE_ADDR_BITS-1:0] cxl_d2h_req_addr,
  input  logic cxl_d2h_req_crd,

  // D2H RSP PORT
  output logic cxl_d2h_rsp_valid,
  output logic [4:0] cxl_d2h_rsp_opcode,
  output logic [11:0] cxl_d2h_rsp_uqid,
  input  logic cxl_d2h_rsp_crd,

  // D2H DATA PORT
  output logic cxl_d2h_data_valid,
  output logic [11:0] cxl_d2h_data_uqid,
  output logic [DATA_BITS-1:0] cxl_d2h_data_data,
  output logic cxl_d2h_data_bogus,
  output logic cxl_d2h_data_last,
  input  logic cxl_d2h_data_crd
);

  localparam int DEPTH = 4;              // DRS and D2H Data, lines whose reads overlap
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int HEADER_DEPTH = 2;       // NDR, D2H Req and D2H Rsp, one behind the registered ready
  localparam int HEADER_POINTER_BITS = $clog2(HEADER_DEPTH);
  localparam int CREDIT_BITS = 8;        // the link may grant up to 255 credits per channel

  typedef struct packed {
    logic [2:0] opcode;
    logic [15:0] tag;
  } ndr_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic zero;
  } line_read_t;

  typedef struct packed {
    logic [DEVICE_SLOT_BITS-1:0] slot;
    logic zero;
  } data_read_t;

  typedef struct packed {
    logic [15:0] tag;
    logic poison;
  } drs_port_t;

  typedef struct packed {
    logic [4:0] opcode;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_ADDR_BITS-1:0] addr;
  } d2h_req_t;

  typedef struct packed {
    logic [4:0] opcode;
    logic [11:0] uqid;
  } d2h_rsp_t;

  typedef struct packed {
    logic [11:0] uqid;
    logic bogus;
    logic [ENTRY_BITS-1:0] entry;
  } d2h_data_t;

  logic reset_q;

  // The unit's own reset register, kept apart from the other units' copies in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // CREDIT INPUTS
  logic ndr_credit_q;
  logic drs_credit_q;
  logic d2h_req_credit_q;
  logic d2h_rsp_credit_q;
  logic d2h_data_credit_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ndr_credit_q <= 1'b0;
      drs_credit_q <= 1'b0;
      d2h_req_credit_q <= 1'b0;
      d2h_rsp_credit_q <= 1'b0;
      d2h_data_credit_q <= 1'b0;
    end else begin
      ndr_credit_q <= cxl_s2m_ndr_crd;
      drs_credit_q <= cxl_s2m_drs_crd;
      d2h_req_credit_q <= cxl_d2h_req_crd;
      d2h_rsp_credit_q <= cxl_d2h_rsp_crd;
      d2h_data_credit_q <= cxl_d2h_data_crd;
    end
  end

  // NDR
  ndr_t ndr_queue_q [HEADER_DEPTH];
  logic [HEADER_POINTER_BITS:0] ndr_head_q;
  logic [HEADER_POINTER_BITS:0] ndr_tail_q;
  logic [HEADER_POINTER_BITS:0] ndr_count;
  logic [HEADER_POINTER_BITS:0] ndr_count_next;
  logic [CREDIT_BITS-1:0] ndr_credits_q;
  logic ndr_push;
  logic ndr_send;
  ndr_t ndr_in;
  ndr_t ndr_head;

  always_comb begin
    ndr_in.opcode = ndr_opcode;
    ndr_in.tag = ndr_tag;
  end

  assign ndr_head = ndr_queue_q[ndr_head_q[HEADER_POINTER_BITS-1:0]];

  assign ndr_count = ndr_tail_q - ndr_head_q;
  assign ndr_push = ndr_valid && ndr_ready;
  assign ndr_send = (ndr_count != '0) && (ndr_credits_q != '0);
  assign ndr_count_next = ndr_count + (HEADER_POINTER_BITS + 1)'(ndr_push) - (HEADER_POINTER_BITS + 1)'(ndr_send);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ndr_head_q <= '0;
      ndr_tail_q <= '0;
      ndr_credits_q <= '0;
      ndr_ready <= 1'b0;
      cxl_s2m_ndr_valid <= 1'b0;
    end else begin
      ndr_head_q <= ndr_head_q + (HEADER_POINTER_BITS + 1)'(ndr_send);
      ndr_tail_q <= ndr_tail_q + (HEADER_POINTER_BITS + 1)'(ndr_push);
      ndr_credits_q <= ndr_credits_q + CREDIT_BITS'(ndr_credit_q) - CREDIT_BITS'(ndr_send);
      ndr_ready <= (ndr_count_next < (HEADER_POINTER_BITS + 1)'(HEADER_DEPTH));
      cxl_s2m_ndr_valid <= ndr_send;
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_push) begin
      ndr_queue_q[ndr_tail_q[HEADER_POINTER_BITS-1:0]] <= ndr_in;
    end
    cxl_s2m_ndr_opcode <= ndr_head.opcode;
    cxl_s2m_ndr_tag <= ndr_head.tag;
  end

  // D2H REQ
  d2h_req_t d2h_req_queue_q [HEADER_DEPTH];
  logic [HEADER_POINTER_BITS:0] d2h_req_head_q;
  logic [HEADER_POINTER_BITS:0] d2h_req_tail_q;
  logic [HEADER_POINTER_BITS:0] d2h_req_count;
  logic [HEADER_POINTER_BITS:0] d2h_req_count_next;
  logic [CREDIT_BITS-1:0] d2h_req_credits_q;
  logic d2h_req_push;
  logic d2h_req_send;
  d2h_req_t d2h_req_in;
  d2h_req_t d2h_req_head;

  always_comb begin
    d2h_req_in.opcode = d2h_req_opcode;
    d2h_req_in.entry = d2h_req_entry;
    d2h_req_in.addr = d2h_req_addr;
  end

  assign d2h_req_head = d2h_req_queue_q[d2h_req_head_q[HEADER_POINTER_BITS-1:0]];

  assign d2h_req_count = d2h_req_tail_q - d2h_req_head_q;
  assign d2h_req_push = d2h_req_valid && d2h_req_ready;
  assign d2h_req_send = (d2h_req_count != '0) && (d2h_req_credits_q != '0);
  assign d2h_req_count_next = d2h_req_count + (HEADER_POINTER_BITS + 1)'(d2h_req_push) - (HEADER_POINTER_BITS + 1)'(d2h_req_send);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      d2h_req_head_q <= '0;
      d2h_req_tail_q <= '0;
      d2h_req_credits_q <= '0;
      d2h_req_ready <= 1'b0;
      cxl_d2h_req_valid <= 1'b0;
    end else begin
      d2h_req_head_q <= d2h_req_head_q + (HEADER_POINTER_BITS + 1)'(d2h_req_send);
      d2h_req_tail_q <= d2h_req_tail_q + (HEADER_POINTER_BITS + 1)'(d2h_req_push);
      d2h_req_credits_q <= d2h_req_credits_q + CREDIT_BITS'(d2h_req_credit_q) - CREDIT_BITS'(d2h_req_send);
      d2h_req_ready <= (d2h_req_count_next < (HEADER_POINTER_BITS + 1)'(HEADER_DEPTH));
      cxl_d2h_req_valid <= d2h_req_send;
    end
  end

  always_ff @(posedge clk) begin
    if (d2h_req_push) begin
      d2h_req_queue_q[d2h_req_tail_q[HEADER_POINTER_BITS-1:0]] <= d2h_req_in;
    end
    cxl_d2h_req_opcode <= d2h_req_head.opcode;
    cxl_d2h_req_cqid <= d2h_req_head.entry;
    cxl_d2h_req_addr <= d2h_req_head.addr;
  end

  // D2H RSP
  d2h_rsp_t d2h_rsp_queue_q [HEADER_DEPTH];
  logic [HEADER_POINTER_BITS:0] d2h_rsp_head_q;
  logic [HEADER_POINTER_BITS:0] d2h_rsp_tail_q;
  logic [HEADER_POINTER_BITS:0] d2h_rsp_count;
  logic [HEADER_POINTER_BITS:0] d2h_rsp_count_next;
  logic [CREDIT_BITS-1:0] d2h_rsp_credits_q;
  logic d2h_rsp_push;
  logic d2h_rsp_send;
  d2h_rsp_t d2h_rsp_in;
  d2h_rsp_t d2h_rsp_head;

  always_comb begin
    d2h_rsp_in.opcode = d2h_rsp_opcode;
    d2h_rsp_in.uqid = d2h_rsp_uqid;
  end

  assign d2h_rsp_head = d2h_rsp_queue_q[d2h_rsp_head_q[HEADER_POINTER_BITS-1:0]];

  assign d2h_rsp_count = d2h_rsp_tail_q - d2h_rsp_head_q;
  assign d2h_rsp_push = d2h_rsp_valid && d2h_rsp_ready;
  assign d2h_rsp_send = (d2h_rsp_count != '0) && (d2h_rsp_credits_q != '0);
  assign d2h_rsp_count_next = d2h_rsp_count + (HEADER_POINTER_BITS + 1)'(d2h_rsp_push) - (HEADER_POINTER_BITS + 1)'(d2h_rsp_send);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      d2h_rsp_head_q <= '0;
      d2h_rsp_tail_q <= '0;
      d2h_rsp_credits_q <= '0;
      d2h_rsp_ready <= 1'b0;
      cxl_d2h_rsp_valid <= 1'b0;
    end else begin
      d2h_rsp_head_q <= d2h_rsp_head_q + (HEADER_POINTER_BITS + 1)'(d2h_rsp_send);
      d2h_rsp_tail_q <= d2h_rsp_tail_q + (HEADER_POINTER_BITS + 1)'(d2h_rsp_push);
      d2h_rsp_credits_q <= d2h_rsp_credits_q + CREDIT_BITS'(d2h_rsp_credit_q) - CREDIT_BITS'(d2h_rsp_send);
      d2h_rsp_ready <= (d2h_rsp_count_next < (HEADER_POINTER_BITS + 1)'(HEADER_DEPTH));
      cxl_d2h_rsp_valid <= d2h_rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (d2h_rsp_push) begin
      d2h_rsp_queue_q[d2h_rsp_tail_q[HEADER_POINTER_BITS-1:0]] <= d2h_rsp_in;
    end
    cxl_d2h_rsp_opcode <= d2h_rsp_head.opcode;
    cxl_d2h_rsp_uqid <= d2h_rsp_head.uqid;
  end

  // DRS QUEUE
  // Entries between head and issue have their line read granted and wait for its beats, which
  // come back in grant order. A credit is spent when the read is granted.
  line_read_t drs_read_q [DEPTH];                 // read side of each entry
  drs_port_t drs_port_q [DEPTH];                 // port side of each entry
  logic [POINTER_BITS:0] drs_head_q;
  logic [POINTER_BITS:0] drs_issue_q;
  logic [POINTER_BITS:0] drs_tail_q;
  logic [POINTER_BITS:0] drs_count;
  logic [POINTER_BITS:0] drs_count_next;
  logic [CREDIT_BITS-1:0] drs_credits_q;
  logic drs_push;
  logic drs_zero_push;
  logic drs_pending;
  line_read_t drs_line_read;
  line_read_t drs_zero_read;
  drs_port_t drs_line_port;
  drs_port_t drs_zero_port;
  line_read_t drs_next;
  drs_port_t drs_front;
  logic drs_zero_start;
  logic drs_zero_second_q;
  logic drs_head_done;

  assign drs_count = drs_tail_q - drs_head_q;
  assign drs_push = drs_valid && drs_ready;
  assign drs_zero_push = drs_zero_valid && drs_zero_ready;
  assign drs_next = drs_read_q[drs_issue_q[POINTER_BITS-1:0]];
  assign drs_front = drs_port_q[drs_head_q[POINTER_BITS-1:0]];

  always_comb begin
    drs_line_read.slot = drs_slot;
    drs_line_read.zero = 1'b0;
    drs_line_port.tag = drs_tag;
    drs_line_port.poison = drs_poison;
    drs_zero_read.slot = '0;
    drs_zero_read.zero = 1'b1;
    drs_zero_port.tag = drs_zero_tag;
    drs_zero_port.poison = 1'b1;
  end

  assign drs_pending = (drs_issue_q != drs_tail_q) && (drs_credits_q != '0) && !drs_zero_second_q;

  // The read grant comes back late from the outbound buffer, so both outcomes of the credit
  // count and the issue pointer are formed ahead of it.
  logic [CREDIT_BITS-1:0] drs_credits_kept;
  logic [CREDIT_BITS-1:0] drs_credits_spent;
  logic drs_spend;

  assign drs_credits_kept = drs_credits_q + CREDIT_BITS'(drs_credit_q);
  assign drs_credits_spent = drs_credits_kept - CREDIT_BITS'(1);
  assign drs_spend = drs_read_grant || drs_zero_start;

  assign drs_read_request = drs_pending && !drs_next.zero;
  assign drs_read_slot = drs_next.slot;

  // A line without data is sent only when no read beat is on its way, and it holds the issue
  // point until its second beat is out.
  assign drs_zero_start = drs_pending && drs_next.zero && (drs_issue_q == drs_head_q);
  assign drs_head_done = (drs_beat_valid && beat_last) || drs_zero_second_q;
  assign drs_count_next = drs_count + (POINTER_BITS + 1)'(drs_push) + (POINTER_BITS + 1)'(drs_zero_push)
                        - (POINTER_BITS + 1)'(drs_head_done);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drs_head_q <= '0;
      drs_issue_q <= '0;
      drs_tail_q <= '0;
      drs_credits_q <= '0;
      drs_zero_second_q <= 1'b0;
      drs_ready <= 1'b0;
      drs_zero_ready <= 1'b0;
      cxl_s2m_drs_valid <= 1'b0;
    end else begin
      drs_head_q <= drs_head_q + (POINTER_BITS + 1)'(drs_head_done);
      drs_issue_q <= (drs_read_grant || drs_zero_second_q) ? drs_issue_q + (POINTER_BITS + 1)'(1) : drs_issue_q;
      drs_tail_q <= drs_tail_q + (POINTER_BITS + 1)'(drs_push) + (POINTER_BITS + 1)'(drs_zero_push);
      drs_credits_q <= drs_spend ? drs_credits_spent : drs_credits_kept;
      drs_zero_second_q <= drs_zero_start;
      drs_ready <= (drs_count_next < (POINTER_BITS + 1)'(DEPTH));
      drs_zero_ready <= (drs_count_next < (POINTER_BITS + 1)'(DEPTH - 1));
      cxl_s2m_drs_valid <= drs_beat_valid || drs_zero_start || drs_zero_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (drs_push) begin
      drs_read_q[drs_tail_q[POINTER_BITS-1:0]] <= drs_line_read;
      drs_port_q[drs_tail_q[POINTER_BITS-1:0]] <= drs_line_port;
    end
    if (drs_zero_push) begin
      drs_read_q[drs_tail_q[POINTER_BITS-1:0] + POINTER_BITS'(drs_push)] <= drs_zero_read;
      drs_port_q[drs_tail_q[POINTER_BITS-1:0] + POINTER_BITS'(drs_push)] <= drs_zero_port;
    end
  end

  // DRS PORT REGISTER
  // The data bits load in every cycle and fall to zero between beats, which also gives the
  // zero line.
  always_ff @(posedge clk) begin
    cxl_s2m_drs_data <= beat_data & {DATA_BITS{drs_beat_valid}};
    if (drs_beat_valid || drs_zero_start || drs_zero_second_q) begin
      cxl_s2m_drs_tag <= drs_front.tag;
      cxl_s2m_drs_poison <= drs_front.poison;
      cxl_s2m_drs_last <= drs_beat_valid ? beat_last : drs_zero_second_q;
    end
  end

  // D2H DATA QUEUE
  // Same scheme as the DRS queue, with zero lines for a pull that has no line to send.
  data_read_t data_read_q [DEPTH];
  d2h_data_t data_port_q [DEPTH];
  logic [POINTER_BITS:0] data_head_q;
  logic [POINTER_BITS:0] data_issue_q;
  logic [POINTER_BITS:0] data_tail_q;
  logic [POINTER_BITS:0] data_count;
  logic [POINTER_BITS:0] data_count_next;
  logic [CREDIT_BITS-1:0] data_credits_q;
  logic data_push;
  logic data_pending;
  logic data_zero_start;
  logic data_zero_second_q;
  logic data_head_done;
  data_read_t data_read_in;
  d2h_data_t data_port_in;
  data_read_t data_next;
  d2h_data_t data_front;

  assign data_count = data_tail_q - data_head_q;
  assign data_push = d2h_data_valid && d2h_data_ready;
  assign data_next = data_read_q[data_issue_q[POINTER_BITS-1:0]];
  assign data_front = data_port_q[data_head_q[POINTER_BITS-1:0]];

  always_comb begin
    data_read_in.slot = d2h_data_slot;
    data_read_in.zero = d2h_data_zero;
    data_port_in.uqid = d2h_data_uqid;
    data_port_in.bogus = d2h_data_bogus;
    data_port_in.entry = d2h_data_entry;
  end

  assign data_pending = (data_issue_q != data_tail_q) && (data_credits_q != '0) && !data_zero_second_q;

  logic [CREDIT_BITS-1:0] data_credits_kept;
  logic [CREDIT_BITS-1:0] data_credits_spent;
  logic data_spend;

  assign data_credits_kept = data_credits_q + CREDIT_BITS'(d2h_data_credit_q);
  assign data_credits_spent = data_credits_kept - CREDIT_BITS'(1);
  assign data_spend = data_read_grant || data_zero_start;
  assign data_read_request = data_pending && !data_next.zero;
  assign data_read_slot = outbound_device_slot(data_next.slot);
  assign data_zero_start = data_pending && data_next.zero && (data_issue_q == data_head_q);
  assign data_head_done = (data_beat_valid && beat_last) || data_zero_second_q;
  assign data_count_next = data_count + (POINTER_BITS + 1)'(data_push) - (POINTER_BITS + 1)'(data_head_done);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      data_head_q <= '0;
      data_issue_q <= '0;
      data_tail_q <= '0;
      data_credits_q <= '0;
      data_zero_second_q <= 1'b0;
      d2h_data_ready <= 1'b0;
      cxl_d2h_data_valid <= 1'b0;
      d2h_data_sent <= 1'b0;
    end else begin
      data_head_q <= data_head_q + (POINTER_BITS + 1)'(data_head_done);
      data_issue_q <= (data_read_grant || data_zero_second_q) ? data_issue_q + (POINTER_BITS + 1)'(1) : data_issue_q;
      data_tail_q <= data_tail_q + (POINTER_BITS + 1)'(data_push);
      data_credits_q <= data_spend ? data_credits_spent : data_credits_kept;
      data_zero_second_q <= data_zero_start;
      d2h_data_ready <= (data_count_next < (POINTER_BITS + 1)'(DEPTH));
      cxl_d2h_data_valid <= data_beat_valid || data_zero_start || data_zero_second_q;
      d2h_data_sent <= (data_beat_valid && !beat_last) || data_zero_start;
    end
  end

  always_ff @(posedge clk) begin
    if (data_push) begin
      data_read_q[data_tail_q[POINTER_BITS-1:0]] <= data_read_in;
      data_port_q[data_tail_q[POINTER_BITS-1:0]] <= data_port_in;
    end
  end

  // D2H DATA PORT REGISTER
  // The engine hears of a line's first beat in the cycle in which that beat is on the port
  always_ff @(posedge clk) begin
    cxl_d2h_data_data <= beat_data & {DATA_BITS{data_beat_valid}};
    d2h_data_sent_entry <= data_front.entry;
    if (data_beat_valid || data_zero_start || data_zero_second_q) begin
      cxl_d2h_data_uqid <= data_front.uqid;
      cxl_d2h_data_bogus <= data_front.bogus;
      cxl_d2h_data_last <= data_beat_valid ? beat_last : data_zero_second_q;
    end
  end

endmodule
