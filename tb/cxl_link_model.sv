module cxl_link_model
  import dcoh_pkg::*;
  import dcoh_reference::*;
  import dcoh_bench::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // M2S REQ
    output logic         cxl_m2s_req_valid,
    output logic [3:0]   cxl_m2s_req_opcode,
    output logic [2:0]   cxl_m2s_req_snp_type,
    output logic [1:0]   cxl_m2s_req_meta_field,
    output logic [1:0]   cxl_m2s_req_meta_value,
    output logic [15:0]  cxl_m2s_req_tag,
    output logic [39:0]  cxl_m2s_req_addr,
    input  logic         cxl_m2s_req_crd,

    // M2S RWD
    output logic         cxl_m2s_rwd_valid,
    output logic [3:0]   cxl_m2s_rwd_opcode,
    output logic [2:0]   cxl_m2s_rwd_snp_type,
    output logic [1:0]   cxl_m2s_rwd_meta_field,
    output logic [1:0]   cxl_m2s_rwd_meta_value,
    output logic [15:0]  cxl_m2s_rwd_tag,
    output logic [39:0]  cxl_m2s_rwd_addr,
    output logic [255:0] cxl_m2s_rwd_data,
    output logic [31:0]  cxl_m2s_rwd_byte_en,
    output logic         cxl_m2s_rwd_poison,
    output logic         cxl_m2s_rwd_last,
    input  logic         cxl_m2s_rwd_crd,

    // S2M NDR
    input  logic         cxl_s2m_ndr_valid,
    input  logic [2:0]   cxl_s2m_ndr_opcode,
    input  logic [1:0]   cxl_s2m_ndr_meta_field,
    input  logic [1:0]   cxl_s2m_ndr_meta_value,
    input  logic [15:0]  cxl_s2m_ndr_tag,
    output logic         cxl_s2m_ndr_crd,

    // S2M DRS
    input  logic         cxl_s2m_drs_valid,
    input  logic [2:0]   cxl_s2m_drs_opcode,
    input  logic [1:0]   cxl_s2m_drs_meta_field,
    input  logic [1:0]   cxl_s2m_drs_meta_value,
    input  logic [15:0]  cxl_s2m_drs_tag,
    input  logic [255:0] cxl_s2m_drs_data,
    input  logic         cxl_s2m_drs_poison,
    input  logic         cxl_s2m_drs_last,
    output logic         cxl_s2m_drs_crd,

    // D2H REQ, RSP AND DATA
    input  logic         cxl_d2h_req_valid,
    input  logic [4:0]   cxl_d2h_req_opcode,
    input  logic [11:0]  cxl_d2h_req_cqid,
    input  logic [39:0]  cxl_d2h_req_addr,
    output logic         cxl_d2h_req_crd,
    input  logic         cxl_d2h_rsp_valid,
    input  logic [4:0]   cxl_d2h_rsp_opcode,
    input  logic [11:0]  cxl_d2h_rsp_uqid,
    output logic         cxl_d2h_rsp_crd,
    input  logic         cxl_d2h_data_valid,
    input  logic [11:0]  cxl_d2h_data_uqid,
    input  logic [255:0] cxl_d2h_data_data,
    input  logic         cxl_d2h_data_bogus,
    input  logic         cxl_d2h_data_poison,
    input  logic         cxl_d2h_data_last,
    output logic         cxl_d2h_data_crd,

    // H2D REQ, RSP AND DATA
    output logic         cxl_h2d_req_valid,
    output logic [2:0]   cxl_h2d_req_opcode,
    output logic [11:0]  cxl_h2d_req_uqid,
    output logic [39:0]  cxl_h2d_req_addr,
    input  logic         cxl_h2d_req_crd,
    output logic         cxl_h2d_rsp_valid,
    output logic [3:0]   cxl_h2d_rsp_opcode,
    output logic [11:0]  cxl_h2d_rsp_data,
    output logic [11:0]  cxl_h2d_rsp_cqid,
    input  logic         cxl_h2d_rsp_crd,
    output logic         cxl_h2d_data_valid,
    output logic [11:0]  cxl_h2d_data_cqid,
    output logic [255:0] cxl_h2d_data_data,
    output logic         cxl_h2d_data_poison,
    output logic         cxl_h2d_data_last,
    input  logic         cxl_h2d_data_crd
);

  // CREDITS
  localparam int INBOUND_LIMIT [5] = '{M2S_REQ_CREDITS, M2S_RWD_CREDITS, H2D_REQ_CREDITS, H2D_RSP_CREDITS,
                                       H2D_DATA_CREDITS};
  int inbound_credits [5] = '{default: 0};
  int outbound_credits [5] = '{default: 0};  // held by the block
  int outbound_to_grant [5] = '{default: 0};
  localparam int RETURN_WINDOW = 256;        // cycles, above the longest credit return delay
  int outbound_due [5][RETURN_WINDOW];       // credits coming due, by cycle modulo the window
  int outbound_ready [5] = '{default: 0};    // due and not yet returned
  int taken_now [5] = '{default: 0};
  logic [4:0] outbound_pulse = '0;
  logic [4:0] next_pulse;
  int grant_delay = '0;

  // BEAT STATE
  bit rwd_second = '0;
  m2s_rwd_t rwd_current = '{default: 0};
  bit h2d_data_second = '0;
  h2d_data_t h2d_data_current = '{default: 0};
  int req_spacing = '0;
  bit drs_second = '0;
  logic [15:0] drs_tag = '0;
  logic [255:0] drs_beat = '0;
  bit drs_poison = '0;
  bit d2h_data_second = '0;
  logic [11:0] d2h_data_uqid = '0;
  logic [255:0] d2h_data_beat = '0;
  bit d2h_data_bogus = '0;
  bit d2h_data_poison = '0;

  // MEASUREMENT COUNTERS
  longint unsigned m2s_headers_sent = '0;
  longint unsigned rwd_lines_sent = '0;
  longint unsigned drs_lines_received = '0;

  assign cxl_s2m_ndr_crd = outbound_pulse[S2M_NDR];
  assign cxl_s2m_drs_crd = outbound_pulse[S2M_DRS];
  assign cxl_d2h_req_crd = outbound_pulse[D2H_REQ];
  assign cxl_d2h_rsp_crd = outbound_pulse[D2H_RSP];
  assign cxl_d2h_data_crd = outbound_pulse[D2H_DATA];

  function automatic void take_outbound(int channel, string name);
    if (outbound_credits[channel] <= 0) fail({"block sends on ", name, " without a credit"});
    outbound_credits[channel]--;
    taken_now[channel]++;
  endfunction

  function automatic void return_inbound(int channel, string name);
    inbound_credits[channel]++;
    if (inbound_credits[channel] > INBOUND_LIMIT[channel])
      fail($sformatf("block returns more %s credits than the link sent messages (%0d held)", name,
                     inbound_credits[channel]));
  endfunction

  function automatic bit may_send(int channel);
    return inbound_credits[channel] > 0 && !chance(link_idle_pct);
  endfunction

  function automatic bit go_ahead_of(logic [11:0] uqid);
    if (h2d_rsp_queue.size() == 0 || !snoops.exists(uqid)) return 1'b0;
    return h2d_rsp_queue[0].queued <= snoops[uqid].queued_cycle;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        inbound_credits[c] = 0;

        outbound_credits[c] = 0;
        outbound_to_grant[c] = outbound_initial_credits[c];
        outbound_ready[c] = 0;
        for (int k = 0; k < RETURN_WINDOW; k++) outbound_due[c][k] = 0;
        taken_now[c] = 0;
      end
      outbound_pulse <= '0;
      rwd_second = 1'b0;
      h2d_data_second = 1'b0;
      drs_second = 1'b0;
      d2h_data_second = 1'b0;
      req_spacing = 0;
      grant_delay = 10;
      cxl_m2s_req_valid <= 1'b0;
      cxl_m2s_rwd_valid <= 1'b0;
      cxl_h2d_req_valid <= 1'b0;
      cxl_h2d_rsp_valid <= 1'b0;
      cxl_h2d_data_valid <= 1'b0;
    end else begin

      // PORT TRACE
      if (trace_ports) begin
        if (cxl_m2s_req_valid)
          $display("port %0d m2s_req opcode %0d snp %0d tag %h addr %h", cycle, cxl_m2s_req_opcode, cxl_m2s_req_snp_type,
                   cxl_m2s_req_tag, cxl_m2s_req_addr);
        if (cxl_m2s_rwd_valid && !cxl_m2s_rwd_last)
          $display("port %0d m2s_rwd opcode %0d tag %h addr %h", cycle, cxl_m2s_rwd_opcode, cxl_m2s_rwd_tag,
                   cxl_m2s_rwd_addr);
        if (cxl_s2m_ndr_valid) $display("port %0d s2m_ndr opcode %0d tag %h", cycle, cxl_s2m_ndr_opcode, cxl_s2m_ndr_tag);
        if (cxl_s2m_drs_valid && cxl_s2m_drs_last) $display("port %0d s2m_drs tag %h", cycle, cxl_s2m_drs_tag);
        if (cxl_d2h_req_valid)
          $display("port %0d d2h_req opcode %b cqid %h addr %h", cycle, cxl_d2h_req_opcode, cxl_d2h_req_cqid,
                   cxl_d2h_req_addr);
        if (cxl_d2h_rsp_valid) $display("port %0d d2h_rsp opcode %b uqid %h", cycle, cxl_d2h_rsp_opcode, cxl_d2h_rsp_uqid);
        if (cxl_h2d_req_valid)
          $display("port %0d h2d_req opcode %0d uqid %h addr %h", cycle, cxl_h2d_req_opcode, cxl_h2d_req_uqid,
                   cxl_h2d_req_addr);
        if (cxl_h2d_rsp_valid)
          $display("port %0d h2d_rsp opcode %b data %h cqid %h", cycle, cxl_h2d_rsp_opcode, cxl_h2d_rsp_data,
                   cxl_h2d_rsp_cqid);
        if (cxl_h2d_data_valid) $display("port %0d h2d_data cqid %h last %0b", cycle, cxl_h2d_data_cqid, cxl_h2d_data_last);
      end

      // S2M NDR
      if (cxl_s2m_ndr_valid) begin
        take_outbound(S2M_NDR, "S2M NDR");
        if (cxl_s2m_ndr_meta_field != META_NO_OP || cxl_s2m_ndr_meta_value != 2'b00)
          fail("S2M NDR meta fields are not No-Op");
        on_ndr(cxl_s2m_ndr_tag, cxl_s2m_ndr_opcode);
      end

      // S2M DRS
      if (cxl_s2m_drs_valid) begin
        if (cxl_s2m_drs_opcode != DRS_MEM_DATA || cxl_s2m_drs_meta_field != META_NO_OP
            || cxl_s2m_drs_meta_value != 2'b00)
          fail("S2M DRS opcode or meta fields wrong");
        if (!drs_second) begin
          take_outbound(S2M_DRS, "S2M DRS");
          if (cxl_s2m_drs_last) fail("S2M DRS beat 0 has last set");
          drs_tag = cxl_s2m_drs_tag;
          drs_beat = cxl_s2m_drs_data;
          drs_poison = cxl_s2m_drs_poison;
          drs_second = 1'b1;
        end else begin
          if (!cxl_s2m_drs_last) fail("S2M DRS beat 1 lacks last, or another line's beat came between");
          if (cxl_s2m_drs_tag != drs_tag) fail("S2M DRS beats of one line carry different tags");
          if (cxl_s2m_drs_poison != drs_poison) fail("S2M DRS beats of one line carry different poison");
          drs_second = 1'b0;
          drs_lines_received++;
          on_drs(drs_tag, {cxl_s2m_drs_data, drs_beat}, drs_poison);
        end
      end

      // D2H REQ AND RSP
      if (cxl_d2h_req_valid) begin
        take_outbound(D2H_REQ, "D2H Req");
        on_d2h_req(cxl_d2h_req_opcode, cxl_d2h_req_cqid, cxl_d2h_req_addr);
      end
      if (cxl_d2h_rsp_valid) begin
        take_outbound(D2H_RSP, "D2H Rsp");
        on_d2h_rsp(cxl_d2h_rsp_opcode, cxl_d2h_rsp_uqid);
      end

      // D2H DATA
      if (cxl_d2h_data_valid) begin
        if (!d2h_data_second) begin
          take_outbound(D2H_DATA, "D2H Data");
          if (cxl_d2h_data_last) fail("D2H Data beat 0 has last set");
          on_d2h_data_start(cxl_d2h_data_uqid);
          d2h_data_uqid = cxl_d2h_data_uqid;
          d2h_data_beat = cxl_d2h_data_data;
          d2h_data_bogus = cxl_d2h_data_bogus;
          d2h_data_poison = cxl_d2h_data_poison;
          d2h_data_second = 1'b1;
        end else begin
          if (!cxl_d2h_data_last) fail("D2H Data beat 1 lacks last, or another line's beat came between");
          if (cxl_d2h_data_uqid != d2h_data_uqid) fail("D2H Data beats of one line carry different UQIDs");
          d2h_data_second = 1'b0;
          on_d2h_data(d2h_data_uqid, {cxl_d2h_data_data, d2h_data_beat}, d2h_data_bogus | cxl_d2h_data_bogus,
                      d2h_data_poison | cxl_d2h_data_poison);
        end
      end

      // OUTBOUND CREDITS TO THE BLOCK
      // Credits are counted by the cycle in which they come due, in a ring of counters. A queue of due cycles per
      // channel lost its pops under Verilator, so that every credit came back in the cycle after its use.
      if (credit_return_delay < 0 || credit_return_delay >= RETURN_WINDOW)
        bench_error($sformatf("credit return delay %0d outside 0 to %0d", credit_return_delay, RETURN_WINDOW - 1));
      for (int c = 0; c < 5; c++) begin
        outbound_due[c][int'((cycle + 64'(credit_return_delay)) % RETURN_WINDOW)] += taken_now[c];
        taken_now[c] = 0;
        outbound_ready[c] += outbound_due[c][int'(cycle % RETURN_WINDOW)];
        outbound_due[c][int'(cycle % RETURN_WINDOW)] = 0;
      end
      for (int c = 0; c < 5; c++) if (outbound_pulse[c]) outbound_credits[c]++;
      if (grant_delay > 0) grant_delay--;
      next_pulse = '0;
      for (int c = 0; c < 5; c++) begin
        if (grant_delay == 0) begin
          if (outbound_to_grant[c] > 0) begin
            outbound_to_grant[c]--;
            next_pulse[c] = 1'b1;
          end else if (!hold_outbound_credits[c] && outbound_ready[c] > 0) begin
            outbound_ready[c]--;
            next_pulse[c] = 1'b1;
          end
        end
      end
      outbound_pulse <= next_pulse;

      // INBOUND CREDITS FROM THE BLOCK
      if (cxl_m2s_req_crd) return_inbound(M2S_REQ, "M2S Req");
      if (cxl_m2s_rwd_crd) return_inbound(M2S_RWD, "M2S RwD");
      if (cxl_h2d_req_crd) return_inbound(H2D_REQ, "H2D Req");
      if (cxl_h2d_rsp_crd) return_inbound(H2D_RSP, "H2D Rsp");
      if (cxl_h2d_data_crd) return_inbound(H2D_DATA, "H2D Data");

      host_step();

      // M2S REQ
      cxl_m2s_req_valid <= 1'b0;
      cxl_m2s_req_opcode <= 4'($urandom);
      cxl_m2s_req_addr <= {8'($urandom), 32'($urandom)};
      cxl_m2s_req_tag <= 16'($urandom);
      if (req_spacing > 0) req_spacing--;
      if (m2s_req_queue.size() != 0 && req_spacing == 0 && cycle >= m2s_req_not_before && may_send(M2S_REQ)) begin
        m2s_req_t header;
        header = m2s_req_queue.pop_front();
        inbound_credits[M2S_REQ]--;
        cxl_m2s_req_valid <= 1'b1;
        cxl_m2s_req_opcode <= header.opcode;
        cxl_m2s_req_snp_type <= header.snp_type;
        cxl_m2s_req_meta_field <= 2'($urandom);
        cxl_m2s_req_meta_value <= 2'($urandom);
        cxl_m2s_req_tag <= header.tag;
        cxl_m2s_req_addr <= header.addr;
        req_spacing = m2s_req_spacing - 1;
        m2s_headers_sent++;
        if (header.tag[15:12] == 4'd0 && (header.opcode == MEM_RD_FWD || header.opcode == MEM_WR_FWD))
          flip_completion_sent(header.tag[11:0]);
        else
          host_request_sent(header.tag);
      end

      // M2S RWD
      cxl_m2s_rwd_valid <= 1'b0;
      cxl_m2s_rwd_data <= {8{$urandom}};
      if (rwd_second) begin
        if (!chance(rwd_gap_pct)) begin
          cxl_m2s_rwd_valid <= 1'b1;
          cxl_m2s_rwd_opcode <= 4'($urandom);
          cxl_m2s_rwd_tag <= 16'($urandom);
          cxl_m2s_rwd_addr <= {8'($urandom), 32'($urandom)};
          cxl_m2s_rwd_poison <= 1'($urandom);
          cxl_m2s_rwd_data <= rwd_current.data[511:256];
          cxl_m2s_rwd_byte_en <= rwd_current.enable[63:32];
          cxl_m2s_rwd_last <= 1'b1;
          rwd_second = 1'b0;
          rwd_lines_sent++;
        end
      end else if (m2s_rwd_queue.size() != 0 && cycle >= m2s_rwd_not_before && may_send(M2S_RWD)) begin
        rwd_current = m2s_rwd_queue.pop_front();
        inbound_credits[M2S_RWD]--;
        cxl_m2s_rwd_valid <= 1'b1;
        cxl_m2s_rwd_opcode <= rwd_current.opcode;
        cxl_m2s_rwd_snp_type <= rwd_current.snp_type;
        cxl_m2s_rwd_meta_field <= 2'($urandom);
        cxl_m2s_rwd_meta_value <= 2'($urandom);
        cxl_m2s_rwd_tag <= rwd_current.tag;
        cxl_m2s_rwd_addr <= rwd_current.addr;
        cxl_m2s_rwd_data <= rwd_current.data[255:0];
        cxl_m2s_rwd_byte_en <= rwd_current.enable[31:0];
        cxl_m2s_rwd_poison <= rwd_current.poison;
        cxl_m2s_rwd_last <= 1'b0;
        rwd_second = 1'b1;
        m2s_headers_sent++;
        host_request_sent(rwd_current.tag);
      end

      // H2D REQ
      cxl_h2d_req_valid <= 1'b0;
      cxl_h2d_req_addr <= {8'($urandom), 32'($urandom)};
      // A snoop never overtakes a GO that the host queued before it.
      if (h2d_req_queue.size() != 0 && may_send(H2D_REQ) && !go_ahead_of(h2d_req_queue[0].uqid)) begin
        h2d_req_t snoop;
        snoop = h2d_req_queue.pop_front();
        inbound_credits[H2D_REQ]--;
        cxl_h2d_req_valid <= 1'b1;
        cxl_h2d_req_opcode <= snoop.opcode;
        cxl_h2d_req_uqid <= snoop.uqid;
        cxl_h2d_req_addr <= snoop.addr;
        snoop_sent(snoop.uqid);
      end

      // H2D RSP
      cxl_h2d_rsp_valid <= 1'b0;
      cxl_h2d_rsp_cqid <= 12'($urandom);
      if (h2d_rsp_queue.size() != 0 && may_send(H2D_RSP)) begin
        h2d_rsp_t message;
        message = h2d_rsp_queue.pop_front();
        inbound_credits[H2D_RSP]--;
        cxl_h2d_rsp_valid <= 1'b1;
        cxl_h2d_rsp_opcode <= message.opcode;
        cxl_h2d_rsp_data <= message.data;
        cxl_h2d_rsp_cqid <= message.cqid;
        h2d_rsp_sent(message);
      end

      // H2D DATA
      cxl_h2d_data_valid <= 1'b0;
      if (h2d_data_second) begin
        if (!chance(rwd_gap_pct)) begin
          cxl_h2d_data_valid <= 1'b1;
          cxl_h2d_data_cqid <= h2d_data_current.cqid;
          cxl_h2d_data_data <= h2d_data_current.data[511:256];
          cxl_h2d_data_poison <= h2d_data_current.poison;
          cxl_h2d_data_last <= 1'b1;
          h2d_data_second = 1'b0;
          h2d_data_sent(h2d_data_current);
        end
      end else if (h2d_data_queue.size() != 0 && may_send(H2D_DATA)) begin
        h2d_data_current = h2d_data_queue.pop_front();
        inbound_credits[H2D_DATA]--;
        cxl_h2d_data_valid <= 1'b1;
        cxl_h2d_data_cqid <= h2d_data_current.cqid;
        cxl_h2d_data_data <= h2d_data_current.data[255:0];
        cxl_h2d_data_poison <= h2d_data_current.poison;
        cxl_h2d_data_last <= 1'b0;
        h2d_data_second = 1'b1;
      end
    end
  end

endmodule
