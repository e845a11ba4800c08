// Picks one header per cycle for the tracker compare, replays first.
module header_arbiter
  import dcoh_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24,
  localparam int GROUPS = (TRACKER_ENTRIES + 7) / 8
) (
  input  logic clk,
  input  logic rst,

  // REPLAYS
  input  logic replay_valid,
  input  header_t replay_header,
  output logic replay_ready,

  // CHANNELS
  input  logic m2s_req_valid,
  input  header_t m2s_req_header,
  output logic m2s_req_ready,
  input  logic m2s_rwd_valid,
  input  header_t m2s_rwd_header,
  output logic m2s_rwd_ready,
  input  logic h2d_req_valid,
  input  header_t h2d_req_header,
  output logic h2d_req_ready,
  input  logic dev_req_valid,
  input  header_t dev_req_header,
  output logic dev_req_ready,
  input  logic walker_valid,
  input  header_t walker_header,
  output logic walker_ready,

  // FLOW CONTROL
  input  logic [CHANNELS-1:0] channel_stop,      // by channel index
  input  logic stall,                            // bias SRAM write takes this slot
  input  logic [3:0] general_room,               // [0] one entry free, [1] two, [2] three, [3] four
  input  logic host_margin,                      // host headers leave one more entry
  input  logic [1:0] snoop_room,
  input  logic [1:0] walker_room,

  // TO THE COMPARE STAGE
  output logic out_valid,
  output header_t out_header,
  output logic out_decode,                       // host or device request for the HDM decoder
  output logic out_host,                         // M2S Req or M2S RwD
  output logic out_snoop,
  output logic out_walker,
  output logic out_completion,                   // forward completion or dropped read
  output logic [LINE_ADDR_BITS-1:0] decode_addr,
  output logic [LINE_ADDR_BITS-1:0] compare_addr [GROUPS],
  output logic [LINE_ADDR_BITS-1:0] stop_compare_addr   // for the tracker's stop registers
);

  logic reset_q;

  // The unit's own reset register, kept apart from the other units' copies in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // CHANNEL VECTORS
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] pool_ok;
  logic [CHANNELS-1:0] eligible;
  header_t channel_header [CHANNELS];

  assign channel_header[CHANNEL_M2S_REQ] = m2s_req_header;
  assign channel_header[CHANNEL_M2S_RWD] = m2s_rwd_header;
  assign channel_header[CHANNEL_H2D_REQ] = h2d_req_header;
  assign channel_header[CHANNEL_DEV_REQ] = dev_req_header;
  assign channel_header[CHANNEL_WALKER] = walker_header;

  assign request[CHANNEL_M2S_REQ] = m2s_req_valid;
  assign request[CHANNEL_M2S_RWD] = m2s_rwd_valid;
  assign request[CHANNEL_H2D_REQ] = h2d_req_valid;
  assign request[CHANNEL_DEV_REQ] = dev_req_valid;
  assign request[CHANNEL_WALKER] = walker_valid;

  // ENTRY POOLS
  // The header granted last cycle is in the compare now and may still take an entry, so a pool
  // needs one spare entry beyond it. Host headers leave the last general entry to device
  // requests, so that host reads held by S2M DRS credits can't keep a device write-back out, and
  // the last two while device reads wait for a flip, so that the first of them finds room when the
  // flip ends.
  logic last_general;
  logic last_snoop;
  logic last_walker;
  logic general_ok;
  logic host_ok;
  logic snoop_ok;
  logic walker_ok;
  logic completion;

  assign general_ok = last_general ? general_room[1] : general_room[0];
  assign host_ok = host_margin ? (last_general ? general_room[3] : general_room[2])
                               : (last_general ? general_room[2] : general_room[1]);
  assign snoop_ok = last_snoop ? snoop_room[1] : snoop_room[0];
  assign walker_ok = last_walker ? walker_room[1] : walker_room[0];

  // Forward completions and dropped reads take no entry.
  assign completion = (m2s_req_header.opcode == MEM_RD_FWD)
                    || (m2s_req_header.opcode == MEM_WR_FWD)
                    || (m2s_req_header.opcode == MEM_SPEC_RD);

  assign pool_ok[CHANNEL_M2S_REQ] = host_ok || completion;
  assign pool_ok[CHANNEL_M2S_RWD] = host_ok;
  assign pool_ok[CHANNEL_H2D_REQ] = snoop_ok;
  assign pool_ok[CHANNEL_DEV_REQ] = general_ok;
  assign pool_ok[CHANNEL_WALKER] = walker_ok;

  assign eligible = request & pool_ok & ~channel_stop & {CHANNELS{!stall && !replay_valid && !reset_q}};

  // ROUND ROBIN
  // The pointer holds the last grant; the search starts at the channel after it. The channels
  // ahead of each one follow from the pointer alone, so an eligible channel wins when none of
  // those ahead of it is eligible.
  logic [CHANNELS-1:0] last_grant;
  logic [CHANNELS-1:0] ahead [CHANNELS];
  logic [CHANNELS-1:0] grant;

  // Place of a channel in the search that starts after the given last grant
  function automatic int place(input int channel, input int last);
    return (channel - last - 1 + CHANNELS) % CHANNELS;
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      ahead[c] = '0;
      for (int j = 0; j < CHANNELS; j++) begin
        for (int l = 0; l < CHANNELS; l++) begin
          if (place(j, l) < place(c, l)) begin
            ahead[c][j] = ahead[c][j] | last_grant[l];
          end
        end
      end
      grant[c] = eligible[c] && !(|(eligible & ahead[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      last_grant <= CHANNELS'(1);
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

  // A re-offered header owns no entry yet and may take one at the compare
  logic replay_fresh;

  assign replay_fresh = replay_ready && !replay_header.replay;

  // HANDSHAKES
  assign replay_ready = replay_valid && !stall && !reset_q;
  assign m2s_req_ready = grant[CHANNEL_M2S_REQ];
  assign m2s_rwd_ready = grant[CHANNEL_M2S_RWD];
  assign h2d_req_ready = grant[CHANNEL_H2D_REQ];
  assign dev_req_ready = grant[CHANNEL_DEV_REQ];
  assign walker_ready = grant[CHANNEL_WALKER];

  // OUTPUT REGISTER
  // The grant is one-hot, so the header is an AND-OR of the candidates.
  header_t picked;
  logic picked_decode;
  logic replay_decode;

  assign replay_decode = (replay_header.source == SOURCE_M2S_REQ) || (replay_header.source == SOURCE_M2S_RWD)
                      || (replay_header.source == SOURCE_DEV_REQ);

  always_comb begin
    picked = replay_ready ? replay_header : '0;
    picked_decode = replay_ready && replay_decode;
    for (int c = 0; c < CHANNELS; c++) begin
      picked = picked | (grant[c] ? channel_header[c] : '0);
    end
    picked_decode = picked_decode || (grant[CHANNEL_M2S_REQ] && !completion) || grant[CHANNEL_M2S_RWD]
                 || grant[CHANNEL_DEV_REQ];
  end

  // The header's class goes with it, decoded from the grant, so that the compare needs no
  // decode of the source field.
  logic replay_host;
  logic replay_snoop;
  logic replay_walker;
  logic replay_completion;

  assign replay_host = (replay_header.source == SOURCE_M2S_REQ) || (replay_header.source == SOURCE_M2S_RWD);
  assign replay_snoop = (replay_header.source == SOURCE_H2D_REQ);
  assign replay_walker = (replay_header.source == SOURCE_WALKER);
  assign replay_completion = (replay_header.source == SOURCE_M2S_REQ)
                          && ((replay_header.opcode == MEM_RD_FWD) || (replay_header.opcode == MEM_WR_FWD)
                              || (replay_header.opcode == MEM_SPEC_RD));

  always_ff @(posedge clk) begin
    out_host <= (replay_ready && replay_host) || grant[CHANNEL_M2S_REQ] || grant[CHANNEL_M2S_RWD];
    out_snoop <= (replay_ready && replay_snoop) || grant[CHANNEL_H2D_REQ];
    out_walker <= (replay_ready && replay_walker) || grant[CHANNEL_WALKER];
    out_completion <= (replay_ready && replay_completion) || (grant[CHANNEL_M2S_REQ] && completion);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      out_decode <= 1'b0;
      last_general <= 1'b0;
      last_snoop <= 1'b0;
      last_walker <= 1'b0;
    end else begin
      out_valid <= replay_ready || (|grant);
      out_decode <= picked_decode;
      last_general <= (grant[CHANNEL_M2S_REQ] && !completion) || grant[CHANNEL_M2S_RWD] || grant[CHANNEL_DEV_REQ]
                   || (replay_fresh && (replay_header.source != SOURCE_H2D_REQ));
      last_snoop <= grant[CHANNEL_H2D_REQ] || (replay_fresh && (replay_header.source == SOURCE_H2D_REQ));
      last_walker <= grant[CHANNEL_WALKER];
    end
  end

  // ADDRESS COPIES
  // One copy drives each group of eight tracker entries, one the tracker's stop registers, one
  // the HDM decoder and one the header for the tracker's entry writes. The keep on each process
  // reaches its flops, so synthesis merges none of them and each copy drives only its own loads.
  logic [LINE_ADDR_BITS-1:0] address_copy [GROUPS];

  (* keep *)
  always_ff @(posedge clk) begin
    out_header <= picked;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    decode_addr <= picked.addr;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      address_copy[g] <= picked.addr;
    end
  end

  assign compare_addr = address_copy;

  logic [LINE_ADDR_BITS-1:0] stop_address_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    stop_address_copy <= picked.addr;
  end

  assign stop_compare_addr = stop_address_copy;

endmodule
