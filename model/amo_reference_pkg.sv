// Reference model definitions

package amo_reference_pkg;

  // Opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_AND = 4'd1;
  localparam logic [3:0] OP_OR = 4'd2;
  localparam logic [3:0] OP_XOR = 4'd3;
  localparam logic [3:0] OP_SMIN = 4'd4;
  localparam logic [3:0] OP_SMAX = 4'd5;
  localparam logic [3:0] OP_UMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd7;
  localparam logic [3:0] OP_SWAP = 4'd8;
  localparam logic [3:0] OP_CAS = 4'd9;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LEVEL = 12'h00C;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h010;
  localparam logic [11:0] REG_WRITE_GROUP = 12'h014;
  localparam logic [11:0] REG_COMPLETED = 12'h018;
  localparam logic [11:0] REG_ACTIVATES = 12'h01C;
  localparam logic [11:0] REG_SWITCH = 12'h020;
  localparam logic [11:0] REG_TIMING_HIGH = 12'h040;
  localparam logic [11:0] REG_TIMING_LOW = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h414D_4F01;

  // STATUS fields
  localparam logic [31:0] STATUS_RATE = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0002;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;
  localparam logic [31:0] STATUS_READY = 32'h0000_0008;
  localparam logic [31:0] STATUS_SELF_REFRESH = 32'h0000_0030;

  // DRAM timing set, in core cycles of its rate
  typedef struct packed {
    int trcd;
    int trp;
    int tras;
    int trc;
    int trrd;
    int tccd_l;
    int tfaw;
    int twtr;
    int trtw;
    int twr;
    int rl;
    int wl;
    int trefi;
    int trfc;
    int trfcpb;
    int trrefd;
    int txs;
    int tmrd;
    int tcksre;
  } timing_t;

  // Reset values of the timing sets
  function automatic timing_t reset_timing(input logic rate);
    timing_t timing;
    if (rate == 1'b0) begin
      timing = '{trcd: 12, trp: 12, tras: 27, trc: 39, trrd: 2, tccd_l: 2, tfaw: 13, twtr: 3, trtw: 8,
                 twr: 13, rl: 10, wl: 4, trefi: 3120, trfc: 280, trfcpb: 128, trrefd: 7, txs: 288, tmrd: 8, tcksre: 8};
    end else begin
      timing = '{trcd: 9, trp: 9, tras: 20, trc: 29, trrd: 2, tccd_l: 2, tfaw: 10, twtr: 3, trtw: 7,
                 twr: 10, rl: 8, wl: 3, trefi: 2340, trfc: 210, trfcpb: 96, trrefd: 5, txs: 216, tmrd: 6, tcksre: 6};
    end
    return timing;
  endfunction

  // Pack a timing set into its four registers
  function automatic logic [31:0] timing_register(input logic rate, input int number);
    timing_t timing;
    logic [31:0] value;
    timing = reset_timing(rate);
    value = 32'd0;
    case (number)
      0: begin
        value[5:0] = 6'(timing.trcd);
        value[11:6] = 6'(timing.trp);
        value[17:12] = 6'(timing.tras);
        value[23:18] = 6'(timing.trc);
        value[27:24] = 4'(timing.trrd);
        value[31:28] = 4'(timing.tccd_l);
      end
      1: begin
        value[5:0] = 6'(timing.tfaw);
        value[9:6] = 4'(timing.twtr);
        value[13:10] = 4'(timing.trtw);
        value[19:14] = 6'(timing.twr);
        value[25:20] = 6'(timing.rl);
        value[30:26] = 5'(timing.wl);
      end
      2: begin
        value[15:0] = 16'(timing.trefi);
        value[24:16] = 9'(timing.trfc);
      end
      default: begin
        value[9:0] = 10'(timing.txs);
        value[15:10] = 6'(timing.tmrd);
        value[21:16] = 6'(timing.tcksre);
      end
    endcase
    return value;
  endfunction

  // Writable bits of each register
  function automatic logic [31:0] register_mask(input logic [11:0] offset);
    case (offset)
      REG_CONTROL: return 32'h0000_0003;
      REG_AGE_LIMIT: return 32'h0000_03FF;
      REG_WRITE_GROUP: return 32'h0000_001F;
      REG_SWITCH: return 32'h0000_00FF;
      REG_TIMING_HIGH, REG_TIMING_LOW: return 32'hFFFF_FFFF;
      REG_TIMING_HIGH + 12'h4, REG_TIMING_LOW + 12'h4: return 32'h7FFF_FFFF;
      REG_TIMING_HIGH + 12'h8, REG_TIMING_LOW + 12'h8: return 32'h01FF_FFFF;
      REG_TIMING_HIGH + 12'hC, REG_TIMING_LOW + 12'hC: return 32'h003F_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Address map
  function automatic logic [24:0] sector_index(input logic channel, input logic [3:0] bank, input logic [14:0] row,
                                               input logic [4:0] column);
    return {row, bank, channel, column};
  endfunction

  function automatic logic sector_channel(input logic [24:0] sector);
    return sector[5];
  endfunction

  function automatic logic [3:0] sector_bank(input logic [24:0] sector);
    return sector[9:6];
  endfunction

  function automatic logic [14:0] sector_row(input logic [24:0] sector);
    return sector[24:10];
  endfunction

  function automatic logic [4:0] sector_column(input logic [24:0] sector);
    return sector[4:0];
  endfunction

  // Request header with the ignored fields filled from noise
  function automatic logic [63:0] make_header(input logic [15:0] tag, input logic [3:0] opcode,
                                              input logic [24:0] sector, input logic half, input logic [31:0] noise);
    /* verilator no_inline_task */
    logic [63:0] header;
    header = 64'd0;
    header[29:5] = sector;
    header[4] = half;
    header[3:0] = noise[3:0];
    header[31:30] = noise[5:4];
    header[35:32] = opcode;
    header[47:36] = noise[17:6];
    header[63:48] = tag;
    return header;
  endfunction

  // Contents of a sector that no write has reached
  function automatic logic [255:0] initial_sector(input logic [24:0] sector);
    /* verilator no_inline_task */
    logic [255:0] value;
    logic [31:0] mix;
    for (int lane = 0; lane < 8; lane++) begin
      mix = {4'd0, sector, 3'(lane)} ^ 32'h5A17_C3E9;
      mix = mix ^ (mix >> 16);
      mix = mix * 32'h7FEB_352D;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h846C_A68B;
      mix = mix ^ (mix >> 16);
      value[32 * lane +: 32] = mix;
    end
    return value;
  endfunction

  // One lane of a plain operation
  function automatic logic [31:0] lane_result(input logic [3:0] opcode, input logic [31:0] old, input logic [31:0] operand);
    case (opcode)
      OP_ADD: return old + operand;
      OP_AND: return old & operand;
      OP_OR: return old | operand;
      OP_XOR: return old ^ operand;
      OP_SMIN: return ($signed(old) < $signed(operand)) ? old : operand;
      OP_SMAX: return ($signed(old) > $signed(operand)) ? old : operand;
      OP_UMIN: return (old < operand) ? old : operand;
      OP_UMAX: return (old > operand) ? old : operand;
      OP_SWAP: return operand;
      default: return old;
    endcase
  endfunction

  // Apply one atomic to a sector
  function automatic void apply_atomic(input logic [3:0] opcode, input logic half, input logic [255:0] old,
                                       input logic [255:0] operand, input logic [31:0] byte_enable,
                                       output logic [255:0] result, output logic [1:0] status);
    /* verilator no_inline_task */
    logic [255:0] computed;
    logic [31:0] enable;
    int lane;
    computed = old;
    enable = byte_enable;
    status = 2'b00;

    // Compute every lane on all 32 bits
    if (opcode == OP_CAS) begin
      enable = half ? (byte_enable & 32'hFFFF_0000) : (byte_enable & 32'h0000_FFFF);
      for (int index = 0; index < 4; index++) begin
        lane = half ? index + 4 : index;
        if (old[32 * lane +: 32] == operand[32 * index +: 32]) begin
          computed[32 * lane +: 32] = operand[32 * (index + 4) +: 32];
        end else if (byte_enable[4 * lane +: 4] != 4'b0000) begin
          status[1] = 1'b1;
        end
      end
    end else if (opcode > OP_CAS) begin
      enable = 32'd0;
      status[0] = 1'b1;
    end else begin
      for (int index = 0; index < 8; index++) begin
        computed[32 * index +: 32] = lane_result(opcode, old[32 * index +: 32], operand[32 * index +: 32]);
      end
    end

    // Merge under the byte enables
    for (int index = 0; index < 32; index++) begin
      result[8 * index +: 8] = enable[index] ? computed[8 * index +: 8] : old[8 * index +: 8];
    end
  endfunction

endpackage
