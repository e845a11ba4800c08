package dcoh_reference;

  import dcoh_pkg::*;

  typedef logic [511:0] line_t;
  typedef logic [63:0] line_enable_t;
  typedef logic [39:0] host_line_t;
  typedef logic [33:0] device_line_t;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIAS_BASE = 8'h03;
  localparam logic [7:0] REG_ERROR_ADDR = 8'h04;
  localparam logic [7:0] REG_ERROR_INFO = 8'h05;
  localparam logic [7:0] REG_ENTRIES = 8'h06;
  localparam logic [7:0] REG_RANGE_BASE = 8'h10;
  localparam logic [7:0] REG_RANGE_SIZE = 8'h11;
  localparam logic [7:0] REG_RANGE_CTRL = 8'h12;
  localparam logic [7:0] REG_RANGE_DPA_BASE = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h4443_4F48;
  localparam logic [1:0] BACK_INVALIDATE_PULL = 2'd3;

  // TRACKER POOLS
  localparam int TRACKER_ENTRIES = 24;
  localparam int SNOOP_POOL = 4;
  localparam int WALKER_POOL = 8;
  localparam int GENERAL_POOL = TRACKER_ENTRIES - SNOOP_POOL - WALKER_POOL;
  localparam int FLIP_LINES_IN_FLIGHT = WALKER_POOL - 1;

  // RING FRAMES
  localparam logic [5:0] RING_NODE = 6'h21;
  localparam logic [7:0] RING_OK = 8'd0;
  localparam logic [7:0] RING_BAD_INDEX = 8'd1;
  localparam logic [7:0] RING_ABORTED = 8'd2;
  localparam logic [7:0] RING_BUSY = 8'd3;

  // MEMORY LAYOUT OF THE BENCH
  // Unwritten lines of this DPA window read as zero, so a bias table placed there starts all host bias.
  localparam logic [14:0] TABLE_ZONE_FIRST = 15'h0040;
  localparam logic [14:0] TABLE_ZONE_LAST = 15'h004F;

  // Loop bounds kept in variables so that the simulator calls these loops instead of unrolling them
  int range_count = 8;
  int page_lines = 64;

  // REGISTER STATE
  logic stop_on_error;
  logic [14:0] bias_base;
  logic [31:0] error_addr;
  logic [31:0] error_info;
  logic [17:0] range_base [8];
  logic [17:0] range_size [8];
  logic [12:0] range_ctrl [8];
  logic [11:0] range_dpa_base [8];

  // ARCHITECTURAL LINE VALUES
  line_t device_image [device_line_t];
  line_t host_image [host_line_t];
  bit device_unknown [device_line_t];  // written with poison, or cut by a reset

  function automatic void reset_registers();
    stop_on_error = 1'b0;
    bias_base = '0;
    error_addr = '0;
    error_info = '0;
    for (int i = 0; i < 8; i++) begin
      range_base[i] = '0;
      range_size[i] = '0;
      range_ctrl[i] = '0;
      range_dpa_base[i] = '0;
    end
  endfunction

  // LINE CONTENTS
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] state;
    state = value + 64'h9E37_79B9_7F4A_7C15;
    state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
    return state ^ (state >> 31);
  endfunction

  // Kept out of line: inlined at every call, it made the bench's largest C++ function take over ten minutes to compile.
  function automatic line_t pattern_line(logic [63:0] key, logic [63:0] salt);
    /*verilator no_inline_task*/
    line_t value;
    for (int i = 0; i < 8; i++) value[i*64 +: 64] = mix(key ^ mix(salt + 64'(i)));
    return value;
  endfunction

  function automatic bit in_table_zone(device_line_t line);
    return line[33:19] >= TABLE_ZONE_FIRST && line[33:19] <= TABLE_ZONE_LAST;
  endfunction

  function automatic line_t default_device_line(device_line_t line);
    if (in_table_zone(line)) return '0;
    return pattern_line(64'(line), 64'h0D0C_0B0A);
  endfunction

  function automatic line_t default_host_line(host_line_t line);
    return pattern_line(64'(line), 64'h4057_1111);
  endfunction

  function automatic line_t device_value(device_line_t line);
    if (device_image.exists(line)) return device_image[line];
    return default_device_line(line);
  endfunction

  function automatic line_t host_value(host_line_t line);
    if (host_image.exists(line)) return host_image[line];
    return default_host_line(line);
  endfunction

  function automatic line_t merge_line(line_t old_value, line_t new_value, line_enable_t enable);
    line_t value;
    value = old_value;
    for (int i = 0; i < 64; i++) if (enable[i]) value[i*8 +: 8] = new_value[i*8 +: 8];
    return value;
  endfunction

  function automatic void write_device(device_line_t line, line_t value, line_enable_t enable);
    device_image[line] = merge_line(device_value(line), value, enable);
    if (device_unknown.exists(line) && enable == '1) device_unknown.delete(line);
  endfunction

  // HDM DECODE
  typedef struct packed {
    logic hit;
    logic mine;
    logic [2:0] range;
    logic [3:0] position;
    device_line_t dpa_line;
  } decode_t;

  function automatic int ways_of(logic [3:0] code);
    case (code)
      4'd0: return 1;
      4'd1: return 2;
      4'd2: return 4;
      4'd3: return 8;
      4'd4: return 16;
      4'd8: return 3;
      4'd9: return 6;
      4'd10: return 12;
      default: return 0;
    endcase
  endfunction

  function automatic logic [3:0] ways_code(int ways);
    case (ways)
      1: return 4'd0;
      2: return 4'd1;
      4: return 4'd2;
      8: return 4'd3;
      16: return 4'd4;
      3: return 4'd8;
      6: return 4'd9;
      12: return 4'd10;
      default: return 4'd15;
    endcase
  endfunction

  function automatic int granularity_shift(logic [3:0] code);
    if (code > 4'd6) return 0;
    return 8 + int'(code);
  endfunction

  function automatic logic [12:0] range_control(int ways, int granularity_code, int position);
    return {4'(position), 4'(granularity_code), ways_code(ways), 1'b1};
  endfunction

  function automatic bit range_enabled(int i);
    return range_ctrl[i][0] && range_size[i] != 0 && ways_of(range_ctrl[i][4:1]) != 0
           && granularity_shift(range_ctrl[i][8:5]) != 0;
  endfunction

  function automatic decode_t decode(host_line_t line);
    decode_t result;
    longint unsigned hpa, top, offset, chunk, dpa, ways, shift;
    result = '0;
    hpa = longint'(line) << 6;
    top = hpa >> 28;
    for (int i = 0; i < range_count; i++) begin
      if (!range_enabled(i)) continue;
      if (top < longint'(range_base[i]) || top >= longint'(range_base[i]) + longint'(range_size[i])) continue;
      ways = longint'(ways_of(range_ctrl[i][4:1]));
      shift = longint'(granularity_shift(range_ctrl[i][8:5]));
      offset = hpa - (longint'(range_base[i]) << 28);
      chunk = offset >> shift;
      dpa = (longint'(range_dpa_base[i]) << 28) + ((chunk / ways) << shift) + (offset & ((64'd1 << shift) - 1));
      result.hit = 1'b1;
      result.range = 3'(i);
      result.position = 4'(chunk % ways);
      result.mine = result.position == range_ctrl[i][12:9];
      result.dpa_line = dpa[39:6];
      return result;
    end
    return result;
  endfunction

  // Host line of a device line, through the first range whose own decode gives it back.
  function automatic bit host_line_of(device_line_t dpa_line, output host_line_t line);
    longint unsigned local_offset, quotient, remainder, offset, ways, shift, hpa;
    decode_t check;
    line = '0;
    for (int i = 0; i < range_count; i++) begin
      if (!range_enabled(i)) continue;
      if ((longint'(dpa_line) << 6) < (longint'(range_dpa_base[i]) << 28)) continue;
      ways = longint'(ways_of(range_ctrl[i][4:1]));
      shift = longint'(granularity_shift(range_ctrl[i][8:5]));
      local_offset = (longint'(dpa_line) << 6) - (longint'(range_dpa_base[i]) << 28);
      quotient = local_offset >> shift;
      remainder = local_offset & ((64'd1 << shift) - 1);
      offset = ((quotient * ways + longint'(range_ctrl[i][12:9])) << shift) + remainder;
      hpa = (longint'(range_base[i]) << 28) + offset;
      if (hpa >= (64'd1 << 46)) continue;
      check = decode(hpa[45:6]);
      if (check.hit && check.mine && check.dpa_line == dpa_line) begin
        line = hpa[45:6];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // BIAS TABLE
  function automatic logic [27:0] page_of(device_line_t line);
    return line[33:6];
  endfunction

  function automatic device_line_t table_line(logic [27:0] page);
    return {bias_base, page[27:9]};
  endfunction

  function automatic bit bias_of(logic [27:0] page);
    line_t word_line;
    word_line = device_value(table_line(page));
    return word_line[page[8:0]];
  endfunction

  function automatic void set_bias(logic [27:0] page, bit device_bias);
    line_t word_line;
    word_line = device_value(table_line(page));
    word_line[page[8:0]] = device_bias;
    device_image[table_line(page)] = word_line;
  endfunction

  function automatic void page_host_lines(logic [27:0] page, output host_line_t lines [64], output bit complete);
    complete = 1'b1;
    for (int i = 0; i < page_lines; i++) if (!host_line_of({page, 6'(i)}, lines[i])) complete = 1'b0;
  endfunction

  // ERROR LOG
  function automatic void log_error(logic [3:0] code, host_line_t line);
    if (error_info[31]) return;
    error_addr = line[31:0];
    error_info = {1'b1, 19'd0, code, line[39:32]};
  endfunction

  // REGISTER ACCESS
  // Bits of STATUS that depend on timing are left out of the compare mask.
  function automatic logic [7:0] read_register(logic [7:0] index, output logic [31:0] value,
                                               output logic [31:0] compare_mask);
    int range;
    value = '0;
    compare_mask = '1;
    if (index >= 8'h10 && index <= 8'h2F) begin
      range = int'(index - 8'h10) / 4;
      case (index[1:0])
        2'd0: value = 32'(range_base[range]);
        2'd1: value = 32'(range_size[range]);
        2'd2: value = 32'(range_ctrl[range]);
        default: value = 32'(range_dpa_base[range]);
      endcase
      return RING_OK;
    end
    case (index)
      REG_ID: value = ID_VALUE;
      REG_CONTROL: value = {30'd0, stop_on_error, 1'b0};
      REG_STATUS: compare_mask = 32'hFFFF_00F8;
      REG_BIAS_BASE: value = 32'(bias_base);
      REG_ERROR_ADDR: value = error_addr;
      REG_ERROR_INFO: value = error_info;
      REG_ENTRIES: value = 32'(TRACKER_ENTRIES);
      default: return RING_BAD_INDEX;
    endcase
    return RING_OK;
  endfunction

  function automatic logic [7:0] write_register(logic [7:0] index, logic [31:0] value);
    int range;
    if (index >= 8'h10 && index <= 8'h2F) begin
      range = int'(index - 8'h10) / 4;
      case (index[1:0])
        2'd0: range_base[range] = value[17:0];
        2'd1: range_size[range] = value[17:0];
        2'd2: range_ctrl[range] = value[12:0];
        default: range_dpa_base[range] = value[11:0];
      endcase
      return RING_OK;
    end
    case (index)
      REG_ID, REG_STATUS, REG_ERROR_ADDR, REG_ENTRIES: ;
      REG_CONTROL: stop_on_error = value[1];
      REG_BIAS_BASE: bias_base = value[14:0];
      REG_ERROR_INFO: if (value[31] && !stop_on_error) error_info[31] = 1'b0;
      default: return RING_BAD_INDEX;
    endcase
    return RING_OK;
  endfunction

  // HOST REQUESTS
  typedef enum logic [2:0] {
    OUTCOME_READ,
    OUTCOME_COMPLETE,
    OUTCOME_WRITE,
    OUTCOME_SILENT,
    OUTCOME_ERROR_READ,
    OUTCOME_ERROR_COMPLETE,
    OUTCOME_BAD_OPCODE
  } outcome_t;

  typedef struct packed {
    outcome_t outcome;
    logic drs;
    logic drs_error;                     // zero data with poison
    logic ndr;
    logic ndr_optional;                  // a snooping read that failed decode
    logic [2:0] ndr_opcode;
    logic device_memory;
    device_line_t dpa_line;
    logic [3:0] error_code;
  } host_expect_t;

  function automatic logic [2:0] snoop_completion(logic [2:0] snp_type);
    case (snp_type)
      SNP_INV: return NDR_CMP_E;
      SNP_DATA: return NDR_CMP_S;
      default: return NDR_CMP;
    endcase
  endfunction

  function automatic host_expect_t expect_host(bit rwd, logic [3:0] opcode, logic [2:0] snp_type,
                                               host_line_t line, bit poison);
    host_expect_t result;
    decode_t target;
    bit is_read, known;
    result = '0;
    result.ndr_opcode = NDR_CMP;
    target = decode(line);
    is_read = 1'b0;
    known = 1'b1;
    if (rwd) begin
      if (opcode != MEM_WR && opcode != MEM_WR_PTL) known = 1'b0;
    end else begin
      case (opcode)
        MEM_RD, MEM_RD_DATA: is_read = 1'b1;
        MEM_INV, MEM_INV_NT: ;
        MEM_RD_FWD, MEM_WR_FWD, MEM_SPEC_RD: begin
          result.outcome = OUTCOME_SILENT;
          return result;
        end
        default: known = 1'b0;
      endcase
    end
    if (!known) begin
      result.outcome = OUTCOME_BAD_OPCODE;
      result.ndr = 1'b1;
      result.error_code = (target.hit && target.mine) ? ERROR_OPCODE : ERROR_DECODE;
      return result;
    end
    if (!(target.hit && target.mine)) begin
      result.error_code = ERROR_DECODE;
      if (is_read) begin
        result.outcome = OUTCOME_ERROR_READ;
        result.drs = 1'b1;
        result.drs_error = 1'b1;
        if (snp_type != SNP_NO_OP) begin
          result.ndr = 1'b1;
          result.ndr_optional = 1'b1;
          result.ndr_opcode = snoop_completion(snp_type);
        end
      end else begin
        result.outcome = OUTCOME_ERROR_COMPLETE;
        result.ndr = 1'b1;
      end
      return result;
    end
    result.device_memory = 1'b1;
    result.dpa_line = target.dpa_line;
    if (rwd && poison) result.error_code = ERROR_POISON;
    if (is_read) begin
      result.outcome = OUTCOME_READ;
      result.drs = 1'b1;
      if (snp_type != SNP_NO_OP) begin
        result.ndr = 1'b1;
        result.ndr_opcode = snoop_completion(snp_type);
      end
    end else if (rwd) begin
      result.outcome = OUTCOME_WRITE;
      result.ndr = 1'b1;
    end else begin
      result.outcome = OUTCOME_COMPLETE;
      result.ndr = 1'b1;
    end
    return result;
  endfunction

  // DEVICE REQUESTS
  typedef struct packed {
    logic device_memory;
    logic bad_opcode;
    logic [4:0] d2h_opcode;
    device_line_t dpa_line;
  } device_expect_t;

  function automatic device_expect_t expect_device(logic [2:0] opcode, host_line_t line);
    device_expect_t result;
    decode_t target;
    result = '0;
    target = decode(line);
    result.device_memory = target.hit && target.mine;
    result.dpa_line = target.dpa_line;
    case (opcode)
      DEV_READ_SHARED: result.d2h_opcode = D2H_RD_SHARED;
      DEV_READ_OWN: result.d2h_opcode = D2H_RD_OWN;
      DEV_WRITE_LINE: result.d2h_opcode = D2H_DIRTY_EVICT;
      DEV_CLEAN_EVICT: result.d2h_opcode = D2H_CLEAN_EVICT_NO_DATA;
      default: result.bad_opcode = 1'b1;
    endcase
    return result;
  endfunction

  function automatic logic [1:0] granted_state(logic [3:0] go_state, output bit error);
    error = 1'b0;
    case (go_state)
      GO_SHARED: return STATE_S;
      GO_EXCLUSIVE: return STATE_E;
      GO_MODIFIED: return STATE_M;
      GO_ERROR: begin
        error = 1'b1;
        return STATE_I;
      end
      default: return STATE_I;
    endcase
  endfunction

  // SNOOPS
  function automatic logic [1:0] back_invalidate_of(logic [2:0] snoop);
    case (snoop)
      H2D_SNP_INV: return BI_INVALIDATE;
      H2D_SNP_DATA: return BI_DOWNGRADE;
      default: return BI_PROBE;
    endcase
  endfunction

  // An evicted line answers with state I and its dirty data, so dirty decides the forward.
  function automatic logic [4:0] snoop_response(logic [2:0] snoop, logic [1:0] state, bit dirty);
    case (snoop)
      H2D_SNP_INV: return dirty ? RSP_I_FWD_M : state == STATE_I ? RSP_I_HIT_I : RSP_I_HIT_SE;
      H2D_SNP_DATA: return dirty ? RSP_S_FWD_M : state == STATE_I ? RSP_I_HIT_I : RSP_S_HIT_SE;
      default: return dirty ? RSP_V_FWD_V : state == STATE_I ? RSP_I_HIT_I : RSP_V_HIT_V;
    endcase
  endfunction

  // Device state left by a back-invalidate.
  function automatic logic [1:0] state_after(logic [1:0] opcode, logic [1:0] state);
    case (opcode)
      BI_INVALIDATE: return STATE_I;
      BI_DOWNGRADE: return state == STATE_I ? STATE_I : STATE_S;
      default: return state;
    endcase
  endfunction

endpackage
