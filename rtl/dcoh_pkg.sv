// Shared sizes, encodings and header format of the coherency engine.
package dcoh_pkg;

  // SIZES
  localparam int LINE_ADDR_BITS = 40;    // HPA[45:6]
  localparam int DPA_LINE_BITS = 34;     // DPA[39:6]
  localparam int DATA_BITS = 256;
  localparam int BYTE_EN_BITS = 32;
  localparam int SLOT_BITS = 6;          // 64 lines per buffer
  localparam int ENTRY_BITS = 6;         // up to 48 tracker entries
  localparam int SNOOP_ENTRIES = 4;      // one per H2D Req credit
  localparam int WALKER_LINES = 8;       // flip lines in flight
  localparam int FLIP_WAITERS = 16;      // device reads waiting for a flip, with those granted before the stop

  // INBOUND CREDITS
  localparam int M2S_REQ_CREDITS = 16;
  localparam int M2S_RWD_CREDITS = 16;
  localparam int H2D_REQ_CREDITS = SNOOP_ENTRIES;
  localparam int H2D_RSP_CREDITS = 16;
  localparam int H2D_DATA_CREDITS = 16;

  // LINE BUFFER POOLS
  // Device data takes the outbound slots above the read slots. Units other than the buffer keep
  // only the index of such a slot, since its upper bits are the same in every one.
  localparam int INBOUND_RWD_SLOTS = 32;
  localparam int OUTBOUND_READ_SLOTS = 56;
  localparam int DEVICE_SLOT_BITS = 3;   // 8 device data slots

  function automatic logic [SLOT_BITS-1:0] outbound_device_slot(input logic [DEVICE_SLOT_BITS-1:0] index);
    return SLOT_BITS'(OUTBOUND_READ_SLOTS) | SLOT_BITS'(index);
  endfunction

  // M2S REQ AND RWD OPCODES
  localparam logic [3:0] MEM_INV = 4'b0000;
  localparam logic [3:0] MEM_RD = 4'b0001;
  localparam logic [3:0] MEM_RD_DATA = 4'b0010;
  localparam logic [3:0] MEM_RD_FWD = 4'b0011;
  localparam logic [3:0] MEM_WR_FWD = 4'b0100;
  localparam logic [3:0] MEM_SPEC_RD = 4'b1000;
  localparam logic [3:0] MEM_INV_NT = 4'b1001;
  localparam logic [3:0] MEM_WR = 4'b0001;
  localparam logic [3:0] MEM_WR_PTL = 4'b0010;

  // SNOOP TYPES
  localparam logic [2:0] SNP_NO_OP = 3'b000;
  localparam logic [2:0] SNP_DATA = 3'b001;
  localparam logic [2:0] SNP_CUR = 3'b010;
  localparam logic [2:0] SNP_INV = 3'b011;

  // S2M OPCODES
  localparam logic [2:0] NDR_CMP = 3'b000;
  localparam logic [2:0] NDR_CMP_S = 3'b001;
  localparam logic [2:0] NDR_CMP_E = 3'b010;
  localparam logic [2:0] DRS_MEM_DATA = 3'b000;
  localparam logic [1:0] META_NO_OP = 2'b11;

  // D2H REQ OPCODES
  localparam logic [4:0] D2H_RD_SHARED = 5'b00011;
  localparam logic [4:0] D2H_RD_OWN = 5'b00010;
  localparam logic [4:0] D2H_RD_OWN_NO_DATA = 5'b00101;
  localparam logic [4:0] D2H_CLEAN_EVICT_NO_DATA = 5'b01011;
  localparam logic [4:0] D2H_DIRTY_EVICT = 5'b01010;

  // D2H RSP OPCODES
  localparam logic [4:0] RSP_I_HIT_I = 5'b00100;
  localparam logic [4:0] RSP_V_HIT_V = 5'b00110;
  localparam logic [4:0] RSP_I_HIT_SE = 5'b00101;
  localparam logic [4:0] RSP_S_HIT_SE = 5'b00001;
  localparam logic [4:0] RSP_S_FWD_M = 5'b00111;
  localparam logic [4:0] RSP_I_FWD_M = 5'b01111;
  localparam logic [4:0] RSP_V_FWD_V = 5'b10110;

  // H2D REQ AND RSP OPCODES
  localparam logic [2:0] H2D_SNP_DATA = 3'b001;
  localparam logic [2:0] H2D_SNP_INV = 3'b010;
  localparam logic [2:0] H2D_SNP_CUR = 3'b011;
  localparam logic [3:0] H2D_WRITE_PULL = 4'b0001;
  localparam logic [3:0] H2D_GO = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITE_PULL = 4'b0101;
  localparam logic [3:0] H2D_GO_WRITE_PULL_DROP = 4'b1000;
  localparam logic [3:0] H2D_GO_ERR_WRITE_PULL = 4'b1111;

  // GO STATES IN RSPDATA
  localparam logic [3:0] GO_INVALID = 4'b0011;
  localparam logic [3:0] GO_SHARED = 4'b0001;
  localparam logic [3:0] GO_EXCLUSIVE = 4'b0010;
  localparam logic [3:0] GO_MODIFIED = 4'b0110;
  localparam logic [3:0] GO_ERROR = 4'b0100;

  // DEVICE FABRIC ENCODINGS
  localparam logic [2:0] DEV_READ_SHARED = 3'd0;
  localparam logic [2:0] DEV_READ_OWN = 3'd1;
  localparam logic [2:0] DEV_WRITE_LINE = 3'd2;
  localparam logic [2:0] DEV_CLEAN_EVICT = 3'd3;
  localparam logic [1:0] DEV_RSP_DATA = 2'd0;
  localparam logic [1:0] DEV_RSP_ACK = 2'd1;
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;
  localparam logic [1:0] BI_INVALIDATE = 2'd0;
  localparam logic [1:0] BI_DOWNGRADE = 2'd1;
  localparam logic [1:0] BI_PROBE = 2'd2;
  localparam logic [1:0] BI_PULL = 2'd3;

  // ERROR CODES
  localparam logic [3:0] ERROR_DECODE = 4'd1;
  localparam logic [3:0] ERROR_OPCODE = 4'd2;
  localparam logic [3:0] ERROR_POISON = 4'd3;
  localparam logic [3:0] ERROR_DEVICE_OPCODE = 4'd4;

  // HEADER SOURCES
  typedef enum logic [2:0] {
    SOURCE_M2S_REQ = 3'd0,
    SOURCE_M2S_RWD = 3'd1,
    SOURCE_H2D_REQ = 3'd2,
    SOURCE_DEV_REQ = 3'd3,
    SOURCE_WALKER = 3'd4
  } source_t;

  // ARBITER CHANNELS
  localparam int CHANNELS = 5;
  localparam int CHANNEL_M2S_REQ = 0;
  localparam int CHANNEL_M2S_RWD = 1;
  localparam int CHANNEL_H2D_REQ = 2;
  localparam int CHANNEL_DEV_REQ = 3;
  localparam int CHANNEL_WALKER = 4;

  // WALKER HEADER KINDS
  localparam logic [3:0] WALK_OWN = 4'd0;              // D2H RdOwnNoData of one flip line
  localparam logic [3:0] WALK_INVALIDATE = 4'd1;       // back-invalidate of one flip line

  // PIPELINE HEADER
  typedef struct packed {
    source_t source;
    logic [3:0] opcode;                  // M2S opcode, H2D snoop opcode, device opcode or walker kind
    logic [2:0] snp_type;
    logic [15:0] tag;                    // M2S tag, UQID, device tag or walker line
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [SLOT_BITS-1:0] slot;          // data slot of a write
    logic poison;
    logic replay;                        // already owns entry_index
    logic [ENTRY_BITS-1:0] entry_index;
  } header_t;

endpackage
