module memory_model
  import dcoh_pkg::*;
  import dcoh_reference::*;
  import dcoh_bench::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mem_req_valid,
    output logic         mem_req_ready,
    input  logic         mem_req_write,
    input  logic [33:0]  mem_req_addr,
    input  logic [7:0]   mem_req_tag,
    input  logic         mem_wdata_valid,
    output logic         mem_wdata_ready,
    input  logic [255:0] mem_wdata_data,
    input  logic [31:0]  mem_wdata_byte_en,
    input  logic         mem_wdata_last,
    output logic         mem_rdata_valid,
    input  logic         mem_rdata_ready,
    output logic [7:0]   mem_rdata_tag,
    output logic [255:0] mem_rdata_data,
    output logic         mem_rdata_error,
    output logic         mem_rdata_last
);

  typedef struct {
    logic [7:0] tag;
    line_t data;
    bit error;
    longint unsigned due;
  } read_return_t;

  read_return_t returns [$];
  bit tag_open [logic [7:0]];
  bit returning = '0;
  bit return_second = '0;
  read_return_t return_current = '{default: 0};
  int cycles_out_of_reset = '0;

  // HELD OUTPUT CHECKS
  bit req_held = '0;
  logic [42:0] req_payload = '0;
  bit wdata_held = '0;
  logic [288:0] wdata_payload = '0;

  function automatic void start_read(int index);
    read_return_t value;
    value.tag = memory_queue[index].tag;
    value.data = memory_value(memory_queue[index].line);
    value.error = memory_error_lines.exists(memory_queue[index].line);
    value.due = cycle + 64'(random_range(memory_latency_min, memory_latency_max));
    returns.push_back(value);
    memory_reads++;
  endfunction

  function automatic bit write_ahead(int index);
    for (int i = 0; i < index; i++)
      if (memory_queue[i].write && memory_queue[i].line == memory_queue[index].line) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      returns.delete();
      tag_open.delete();
      memory_queue.delete();
      returning = 1'b0;
      return_second = 1'b0;
      req_held = 1'b0;
      wdata_held = 1'b0;
      cycles_out_of_reset = 0;
      mem_req_ready <= 1'b0;
      mem_wdata_ready <= 1'b0;
      mem_rdata_valid <= 1'b0;
    end else begin
      cycles_out_of_reset++;

      // VALID STABILITY OF THE BLOCK
      if (req_held && !(mem_req_valid && {mem_req_write, mem_req_addr, mem_req_tag} == req_payload))
        fail("mem_req dropped valid or changed its payload before the transfer");
      if (wdata_held && !(mem_wdata_valid && {mem_wdata_last, mem_wdata_byte_en, mem_wdata_data} == wdata_payload))
        fail("mem_wdata dropped valid or changed its payload before the transfer");
      req_held = mem_req_valid && !mem_req_ready;
      req_payload = {mem_req_write, mem_req_addr, mem_req_tag};
      wdata_held = mem_wdata_valid && !mem_wdata_ready;
      wdata_payload = {mem_wdata_last, mem_wdata_byte_en, mem_wdata_data};

      // WRITE DATA, ONLY FOR WRITES ALREADY ACCEPTED
      if (mem_wdata_valid && mem_wdata_ready) begin
        int index;
        index = -1;
        foreach (memory_queue[i])
          if (index < 0 && memory_queue[i].write && memory_queue[i].beats < 2) index = i;
        if (index < 0) fail("mem_wdata beat presented with no accepted write waiting for data");
        if (mem_wdata_last != (memory_queue[index].beats == 1))
          fail("mem_wdata last is not on the second beat of a write");
        memory_queue[index].data[memory_queue[index].beats*256 +: 256] = mem_wdata_data;
        memory_queue[index].enable[memory_queue[index].beats*32 +: 32] = mem_wdata_byte_en;
        memory_queue[index].beats++;
      end

      // REQUESTS
      if (mem_req_valid && mem_req_ready) begin
        memory_request_t request;
        request = '{default: '0};
        request.write = mem_req_write;
        request.line = mem_req_addr;
        request.tag = mem_req_tag;
        request.cycle = cycle;
        if (!mem_req_write) begin
          if (tag_open.exists(mem_req_tag)) fail($sformatf("mem_req read reuses open tag %0d", mem_req_tag));
          tag_open[mem_req_tag] = 1'b1;
        end
        memory_queue.push_back(request);
      end

      // EFFECTS IN ACCEPTANCE ORDER
      while (memory_queue.size() != 0) begin
        if (memory_queue[0].write) begin
          if (memory_queue[0].beats < 2) break;
          memory_write(memory_queue[0].line, memory_queue[0].data, memory_queue[0].enable);
        end else begin
          start_read(0);
        end
        void'(memory_queue.pop_front());
      end

      // Order holds only within a line, so a read may pass a write of another line that waits for its data.
      if (memory_reads_pass_writes)
        for (int i = 1; i < memory_queue.size(); i++)
          if (!memory_queue[i].write && !write_ahead(i)) begin
            start_read(i);
            memory_queue.delete(i);
            i--;
          end

      // READ DATA, BOTH BEATS CONSECUTIVE
      if (cycles_out_of_reset > 8 && !mem_rdata_ready) fail("mem_rdata_ready low outside reset");
      if (returning && mem_rdata_ready) begin
        if (return_second) begin
          returning = 1'b0;
          return_second = 1'b0;
          tag_open.delete(return_current.tag);
        end else begin
          return_second = 1'b1;
        end
      end
      if (!returning && returns.size() != 0) begin
        int pick;
        pick = -1;
        foreach (returns[i])
          if (returns[i].due <= cycle && (pick < 0 || (!memory_in_order && chance(30)))) pick = i;
        if (pick >= 0) begin
          return_current = returns[pick];
          returns.delete(pick);
          returning = 1'b1;
        end
      end
      mem_rdata_valid <= returning;
      mem_rdata_tag <= returning ? return_current.tag : 8'($urandom);
      mem_rdata_data <= return_second ? return_current.data[511:256] : return_current.data[255:0];
      mem_rdata_error <= returning && return_current.error;
      mem_rdata_last <= return_second;

      mem_req_ready <= chance(memory_req_ready_pct);
      mem_wdata_ready <= chance(memory_wdata_ready_pct);
    end
  end

endmodule
