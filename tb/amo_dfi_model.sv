// HBM3 pseudo-channel pair behind DFI

module amo_dfi_model (
  input logic phy_clk_high,
  input logic phy_clk_low,
  input logic core_rst_n,
  input logic fabric_rst_n,
  input logic [39:0] dfi_pc0_row,
  input logic [31:0] dfi_pc0_col,
  input logic dfi_pc0_cke,
  input logic [255:0] dfi_pc0_wrdata,
  input logic dfi_pc0_wrdata_en,
  input logic [31:0] dfi_pc0_wrdata_mask,
  output logic [255:0] dfi_pc0_rddata,
  output logic dfi_pc0_rddata_valid,
  input logic [39:0] dfi_pc1_row,
  input logic [31:0] dfi_pc1_col,
  input logic dfi_pc1_cke,
  input logic [255:0] dfi_pc1_wrdata,
  input logic dfi_pc1_wrdata_en,
  input logic [31:0] dfi_pc1_wrdata_mask,
  output logic [255:0] dfi_pc1_rddata,
  output logic dfi_pc1_rddata_valid,
  input logic dfi_init_start,
  output logic dfi_init_complete,
  input logic [4:0] dfi_frequency
);
  import amo_reference_pkg::*;

  // Command codes
  localparam logic [2:0] ROW_NOP = 3'd0;
  localparam logic [2:0] ROW_ACT = 3'd1;
  localparam logic [2:0] ROW_PRE = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REFAB = 3'd4;
  localparam logic [2:0] ROW_SRE = 3'd5;
  localparam logic [2:0] ROW_REFPB = 3'd6;
  localparam logic [2:0] COL_NOP = 3'd0;
  localparam logic [2:0] COL_RD = 3'd1;
  localparam logic [2:0] COL_WR = 3'd2;
  localparam logic [2:0] COL_MRS = 3'd3;

  // PHY response times in core cycles
  localparam int POWER_ON_DELAY = 16;
  localparam int STOP_DELAY = 4;
  localparam int START_DELAY = 8;
  localparam int CLOCK_STABLE = 16;
  localparam longint NEVER = -64'sd1000000;

  // Log entry kinds
  localparam int LOG_ACT = 1;
  localparam int LOG_PRE = 2;
  localparam int LOG_PREA = 3;
  localparam int LOG_REFAB = 4;
  localparam int LOG_SRE = 5;
  localparam int LOG_EXIT = 6;
  localparam int LOG_REFPB = 7;
  localparam int LOG_RD = 11;
  localparam int LOG_WR = 12;
  localparam int LOG_MRS = 13;

  typedef enum int {PHY_OFF, PHY_INIT, PHY_READY, PHY_STOPPING, PHY_SWITCHED, PHY_STARTING} phy_state_t;

  typedef struct {
    longint cycle;
    realtime time_ns;
    int channel;
    int kind;
    logic [3:0] bank;
    logic [14:0] row;
    logic [4:0] column;
    logic [24:0] sector;
    int delay;
    logic [11:0] value;
  } command_t;

  typedef struct {
    logic [24:0] sector;
    bit reset_seen;
  } write_t;

  int errors = 0;
  bit trace = 1'b0;
  event core_tick;
  int channel_count = 2;

  // PHY state
  bit powered = 1'b0;
  logic rate = 1'b0;
  timing_t timing;

  // Timing set that the registers hold for each rate
  timing_t programmed[2];
  phy_state_t phy_state = PHY_OFF;
  int phy_count = 0;
  logic target = 1'b0;
  realtime complete_fall_time = 0.0;
  longint cycle = 0;
  logic previous_start = 1'b0;
  logic [4:0] previous_frequency = 5'd0;
  logic complete_seen = 1'b0;
  bit reset_at_edge = 1'b0;
  bit reset_before = 1'b0;
  int frequency_changes = 0;
  int frequency_starts = 0;

  // Pseudo-channel state
  bit self_refresh[2];
  logic previous_cke[2];
  longint sre_cycle[2];
  longint exit_cycle[2];
  longint refab_cycle[2];
  longint mrs_cycle[2];
  longint last_refpb[2];
  bit mr2_valid[2];
  logic mr2_rate[2];
  int read_latency[2];
  int write_latency[2];
  bit bank_open[2][16];
  logic [14:0] open_row[2][16];
  longint act_cycle[2][16];
  longint pre_cycle[2][16];
  longint write_end[2][16];
  longint refpb_cycle[2][16];
  longint refresh_due[2][16];
  bit refresh_needed[2][16];
  longint last_act[2];
  longint act_window[2][4];
  int act_pointer[2];
  longint column_group[2][4];
  longint last_read[2];
  longint last_write_end[2];
  bit precharge_needed[2];
  bit mode_needed[2];

  // Data
  logic [255:0] memory[logic [24:0]];
  logic [255:0] read_return[longint];
  write_t write_due[longint];
  int open_reads[logic [24:0]];
  longint read_cycle[logic [24:0]];

  // Observations for the tests
  command_t log[$];
  int activates = 0;
  int bank_refreshes = 0;
  int reads = 0;
  int writes = 0;
  realtime high_edge = -1.0;
  realtime low_edge = -1.0;
  realtime power_time = 0.0;
  realtime core_reset_fall = -1.0;

  // Column commands and SRE since power-on, which clear_log keeps
  command_t history[$];
  event self_refresh_entry;

  function automatic string kind_name(input int kind);
    case (kind)
      LOG_ACT: return "ACT";
      LOG_PRE: return "PRE";
      LOG_PREA: return "PREA";
      LOG_REFAB: return "REFAB";
      LOG_SRE: return "SRE";
      LOG_EXIT: return "CKE-high";
      LOG_REFPB: return "REFPB";
      LOG_RD: return "RD";
      LOG_WR: return "WR";
      default: return "MRS";
    endcase
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] BENCH ERROR dfi: %s", $time, message);
  endfunction

  function automatic void channel_fail(input int channel, input string message);
    fail($sformatf("pc%0d cycle %0d: %s", channel, cycle, message));
  endfunction

  // Contents of a sector as the DRAM holds it
  function automatic logic [255:0] peek(input logic [24:0] sector);
    if (memory.exists(sector)) begin
      return memory[sector];
    end
    return initial_sector(sector);
  endfunction

  function automatic int pending_reads();
    int count;
    count = 0;
    foreach (open_reads[sector]) begin
      count += open_reads[sector];
    end
    return count;
  endfunction

  function automatic void clear_log();
    log.delete();
  endfunction

  function automatic void add_log(input int channel, input int kind, input logic [3:0] bank, input logic [14:0] row,
                                  input logic [4:0] column, input int delay, input logic [11:0] value);
    command_t entry;
    entry.cycle = cycle;
    entry.time_ns = $realtime;
    entry.channel = channel;
    entry.kind = kind;
    entry.bank = bank;
    entry.row = row;
    entry.column = column;
    entry.sector = sector_index(channel[0], bank, row, column);
    entry.delay = delay;
    entry.value = value;
    log.push_back(entry);
    if (kind == LOG_RD || kind == LOG_WR || kind == LOG_SRE) begin
      history.push_back(entry);
    end
    if (trace) begin
      $display("[%0t] trace dfi pc%0d cycle %0d %0s bank %0d row %0d column %0d sector %07h delay %0d value %03h", $time, channel,
               cycle, kind_name(kind), bank, row, column, entry.sector, delay, value);
    end
  endfunction

  // Start from the power-on state of the DRAM and PHY
  function automatic void power_up();
    powered = 1'b1;
    rate = 1'b0;
    programmed[0] = reset_timing(1'b0);
    programmed[1] = reset_timing(1'b1);
    timing = programmed[0];
    phy_state = PHY_INIT;
    phy_count = POWER_ON_DELAY;
    previous_start = 1'b0;
    previous_frequency = 5'd0;
    complete_seen = 1'b0;
    cycle = 0;
    power_time = $realtime;
    for (int channel = 0; channel < 2; channel++) begin
      self_refresh[channel] = 1'b1;
      previous_cke[channel] = 1'b0;
      sre_cycle[channel] = NEVER;
      exit_cycle[channel] = NEVER;
      refab_cycle[channel] = NEVER;
      mrs_cycle[channel] = NEVER;
      last_refpb[channel] = NEVER;
      mr2_valid[channel] = 1'b0;
      mr2_rate[channel] = 1'b0;
      read_latency[channel] = 0;
      write_latency[channel] = 0;
      last_act[channel] = NEVER;
      act_pointer[channel] = 0;
      last_read[channel] = NEVER;
      last_write_end[channel] = NEVER;
      precharge_needed[channel] = 1'b0;
      mode_needed[channel] = 1'b0;
      for (int bank = 0; bank < 16; bank++) begin
        bank_open[channel][bank] = 1'b0;
        open_row[channel][bank] = 15'd0;
        act_cycle[channel][bank] = NEVER;
        pre_cycle[channel][bank] = NEVER;
        write_end[channel][bank] = NEVER;
        refpb_cycle[channel][bank] = NEVER;
        refresh_due[channel][bank] = 0;
        refresh_needed[channel][bank] = 1'b0;
      end
      for (int index = 0; index < 4; index++) begin
        act_window[channel][index] = NEVER;
        column_group[channel][index] = NEVER;
      end
    end
    read_return.delete();
    write_due.delete();
    open_reads.delete();
    history.delete();
    activates = 0;
    bank_refreshes = 0;
  endfunction

  // Power-on is both resets together
  initial begin
    trace = $test$plusargs("trace");
    dfi_init_complete = 1'b0;
    dfi_pc0_rddata = '0;
    dfi_pc0_rddata_valid = 1'b0;
    dfi_pc1_rddata = '0;
    dfi_pc1_rddata_valid = 1'b0;
    timing = reset_timing(1'b0);
    for (int channel = 0; channel < 2; channel++) begin
      self_refresh[channel] = 1'b1;
      previous_cke[channel] = 1'b0;
    end
    forever begin
      @(core_rst_n or fabric_rst_n);
      if (!core_rst_n && !fabric_rst_n) begin
        powered = 1'b0;
        phy_state = PHY_OFF;
        dfi_init_complete = 1'b0;
      end else if (core_rst_n && fabric_rst_n && !powered) begin
        power_up();
      end
    end
  end

  // A core reset that holds no PLL edge still resets the core at the next one, because the reset synchronizer is
  // cleared at once
  bit reset_caught = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    reset_caught = 1'b1;
  end

  // Drop what a core reset cuts off, from the first cycle that starts in reset
  task automatic core_reset_step();
    foreach (write_due[key]) begin
      write_due[key].reset_seen = 1'b1;
    end
    open_reads.delete();
    activates = 0;

    // The timing registers return to their reset values
    programmed[0] = reset_timing(1'b0);
    programmed[1] = reset_timing(1'b1);
    timing = programmed[rate];
    for (int channel = 0; channel < 2; channel++) begin
      precharge_needed[channel] = !self_refresh[channel];
      mode_needed[channel] = 1'b1;
      for (int bank = 0; bank < 16; bank++) begin
        refresh_needed[channel][bank] = !self_refresh[channel];
      end
    end
  endtask

  // Refresh stops during a core reset. The release sequence waits tXS and then gets the eighth of tREFI that the
  // per-bank schedule leaves for a refresh that has to wait.
  task automatic core_release_step();
    longint due;
    for (int channel = 0; channel < 2; channel++) begin
      due = cycle + longint'(timing.txs + timing.trefi / 8);
      for (int bank = 0; bank < 16; bank++) begin
        if (refresh_due[channel][bank] < due) begin
          refresh_due[channel][bank] = due;
        end
      end
    end
  endtask

  // Edges of the PLL clocks
  always @(posedge phy_clk_high) begin
    high_edge = $realtime;
    if (!rate) begin
      reset_at_edge = !core_rst_n || reset_caught;
      reset_caught = 1'b0;
    end
  end

  always @(posedge phy_clk_low) begin
    low_edge = $realtime;
    if (rate) begin
      reset_at_edge = !core_rst_n || reset_caught;
      reset_caught = 1'b0;
    end
  end

  // Sample in mid-cycle on the clock the PHY runs at
  always @(negedge phy_clk_high) begin
    if (powered && !rate) begin
      ->core_tick;
    end
  end

  always @(negedge phy_clk_low) begin
    if (powered && rate) begin
      ->core_tick;
    end
  end

  initial begin
    forever begin
      @(core_tick);
      tick();
    end
  end

  // Outputs may change only on an edge of the core clock
  initial begin
    forever begin
      @(dfi_pc0_row or dfi_pc0_col or dfi_pc0_cke or dfi_pc0_wrdata_en or dfi_pc0_wrdata or dfi_pc0_wrdata_mask or
        dfi_pc1_row or dfi_pc1_col or dfi_pc1_cke or dfi_pc1_wrdata_en or dfi_pc1_wrdata or dfi_pc1_wrdata_mask or
        dfi_init_start or dfi_frequency);
      if (powered && core_rst_n && $realtime != core_reset_fall && $realtime > power_time) begin
        if (dfi_init_start || previous_start || phy_state != PHY_READY) begin
          if ($realtime != high_edge && $realtime != low_edge) begin
            fail("DFI output changed off every PLL clock edge during a frequency change");
          end
        end else if ($realtime != (rate ? low_edge : high_edge)) begin
          fail($sformatf("DFI output changed off the edge of the %0s-rate clock that the PHY runs at", rate ? "low" : "high"));
        end
      end
    end
  end

  // One core cycle
  task automatic tick();
    logic [39:0] row[2];
    logic [31:0] column[2];
    logic cke[2];
    logic [255:0] write_data[2];
    logic write_enable[2];
    logic [31:0] write_mask[2];
    logic [255:0] read_data[2];
    logic read_valid[2];
    cycle++;
    complete_seen = dfi_init_complete;
    if (reset_at_edge) begin
      core_reset_step();
    end else if (reset_before) begin
      core_release_step();
    end
    reset_before = reset_at_edge;

    // Sample both pseudo-channels
    row[0] = dfi_pc0_row;
    column[0] = dfi_pc0_col;
    cke[0] = dfi_pc0_cke;
    write_data[0] = dfi_pc0_wrdata;
    write_enable[0] = dfi_pc0_wrdata_en;
    write_mask[0] = dfi_pc0_wrdata_mask;
    row[1] = dfi_pc1_row;
    column[1] = dfi_pc1_col;
    cke[1] = dfi_pc1_cke;
    write_data[1] = dfi_pc1_wrdata;
    write_enable[1] = dfi_pc1_wrdata_en;
    write_mask[1] = dfi_pc1_wrdata_mask;

    handshake(cke[0], cke[1]);
    for (int channel = 0; channel < channel_count; channel++) begin
      check_channel(channel, row[channel], column[channel], cke[channel], write_data[channel], write_enable[channel],
                    write_mask[channel]);
    end
    phy_step();

    // Return read bursts due in this cycle
    for (int channel = 0; channel < 2; channel++) begin
      if (read_return.exists(cycle * 2 + channel)) begin
        read_data[channel] = read_return[cycle * 2 + channel];
        read_valid[channel] = 1'b1;
        read_return.delete(cycle * 2 + channel);
      end else begin
        read_data[channel] = {8{32'(cycle) * 32'h9E37_79B9 ^ 32'(channel)}};
        read_valid[channel] = 1'b0;
      end
    end
    dfi_pc0_rddata = read_data[0];
    dfi_pc0_rddata_valid = read_valid[0];
    dfi_pc1_rddata = read_data[1];
    dfi_pc1_rddata_valid = read_valid[1];
  endtask

  // Frequency change handshake
  task automatic handshake(input logic cke0, input logic cke1);
    logic start;
    logic [4:0] frequency;
    start = dfi_init_start;
    frequency = dfi_frequency;
    if ($isunknown({start, frequency})) begin
      fail("dfi_init_start or dfi_frequency unknown");
    end

    // Frequency moves only in self-refresh and before the request
    if (frequency != previous_frequency) begin
      if (!(self_refresh[0] && self_refresh[1] && !cke0 && !cke1)) begin
        fail($sformatf("dfi_frequency changed to %0d outside self-refresh", frequency));
      end
      if (previous_start) begin
        fail("dfi_frequency changed while dfi_init_start was high");
      end
    end
    if (frequency > 5'd1) begin
      fail($sformatf("dfi_frequency %0d selects no rate", frequency));
    end

    // Request
    if (start && !previous_start) begin
      $display("[%0t] dfi: dfi_init_start raised for frequency %0d", $time, frequency);
      frequency_starts++;
      for (int channel = 0; channel < 2; channel++) begin
        if (!self_refresh[channel]) begin
          fail($sformatf("dfi_init_start raised with pc%0d out of self-refresh", channel));
        end else if (cycle < sre_cycle[channel] + longint'(timing.tcksre)) begin
          fail($sformatf("dfi_init_start raised %0d cycles after SRE on pc%0d, tCKSRE is %0d", cycle - sre_cycle[channel],
                         channel, timing.tcksre));
        end
      end
      if (phy_state != PHY_READY) begin
        fail("dfi_init_start raised while the PHY was not ready");
      end else begin
        target = frequency[0];
        phy_state = PHY_STOPPING;
        phy_count = STOP_DELAY;
      end
    end

    // Release after the clock switch
    if (!start && previous_start) begin
      $display("[%0t] dfi: dfi_init_start dropped", $time);
      if (phy_state != PHY_SWITCHED) begin
        fail("dfi_init_start dropped before dfi_init_complete fell");
        phy_state = PHY_READY;
        dfi_init_complete = 1'b1;
      end else begin
        if ($realtime - complete_fall_time < real'(CLOCK_STABLE) * (rate ? 1.667 : 1.25) - 0.01) begin
          fail($sformatf("dfi_init_start dropped %0.3f ns after dfi_init_complete fell, less than the clock-stable time",
                         $realtime - complete_fall_time));
        end
        phy_state = PHY_STARTING;
        phy_count = START_DELAY;
      end
    end

    // The PHY rate and dfi_frequency agree while the DRAM is awake
    if (phy_state == PHY_READY && !start && (cke0 || cke1) && frequency[0] != rate) begin
      fail("dfi_frequency differs from the PHY rate while the DRAM is awake");
    end
    previous_start = start;
    previous_frequency = frequency;
  endtask

  // PHY initialization and frequency change
  task automatic phy_step();
    case (phy_state)
      PHY_INIT: begin
        phy_count--;
        if (phy_count == 0) begin
          dfi_init_complete = 1'b1;
          phy_state = PHY_READY;
        end
      end
      PHY_STOPPING: begin
        phy_count--;
        if (phy_count == 0) begin
          dfi_init_complete = 1'b0;
          complete_fall_time = $realtime;
          rate = target;
          timing = programmed[target];
          phy_state = PHY_SWITCHED;
          $display("[%0t] dfi: dfi_init_complete dropped, PHY now at %0s rate", $time, rate ? "low" : "high");
        end
      end
      PHY_STARTING: begin
        phy_count--;
        if (phy_count == 0) begin
          dfi_init_complete = 1'b1;
          phy_state = PHY_READY;
          frequency_changes++;
          $display("[%0t] dfi: dfi_init_complete raised", $time);
        end
      end
      default: begin
      end
    endcase
  endtask

  // Commands and data of one pseudo-channel
  task automatic check_channel(input int channel, input logic [39:0] row, input logic [31:0] column, input logic cke,
                               input logic [255:0] write_data, input logic write_enable, input logic [31:0] write_mask);
    logic [2:0] row_opcode;
    logic [2:0] column_opcode;
    logic [3:0] bank;
    logic [3:0] column_bank;
    logic [1:0] group;
    logic [4:0] column_number;
    logic [24:0] sector;
    logic [255:0] merged;
    longint key;
    write_t due;
    bit busy;
    bit any_command;
    row_opcode = row[2:0];
    column_opcode = column[2:0];
    bank = row[6:3];
    column_bank = column[6:3];
    group = column[4:3];
    column_number = column[11:7];
    key = cycle * 2 + channel;
    busy = dfi_init_start || !complete_seen || phy_state != PHY_READY;
    any_command = (row_opcode != ROW_NOP) || (column_opcode != COL_NOP);
    if ($isunknown({row, column, cke, write_enable})) begin
      channel_fail(channel, "command, CKE or write enable unknown");
      return;
    end
    if (row[39:22] != 18'd0) begin
      channel_fail(channel, "row command word has bits 39:22 set");
    end
    if (column[31:19] != 13'd0) begin
      channel_fail(channel, "column command word has bits 31:19 set");
    end

    // Write burst due WL cycles after its command
    if (write_due.exists(key)) begin
      due = write_due[key];
      write_due.delete(key);
      if (write_enable) begin
        merged = peek(due.sector);
        for (int index = 0; index < 32; index++) begin
          if (!write_mask[index]) begin
            merged[8 * index +: 8] = write_data[8 * index +: 8];
          end
        end
        memory[due.sector] = merged;
      end else begin
        channel_fail(channel, $sformatf("no write data WL cycles after WR to sector %07h%0s", due.sector,
                                        due.reset_seen ? ", across a core reset" : ""));
      end
    end else if (write_enable) begin
      channel_fail(channel, "write data with no WR command WL cycles earlier");
    end
    if (write_enable && read_return.exists(key)) begin
      channel_fail(channel, "read burst and write burst on the data bus in one cycle");
    end

    // Clock enable
    if (cke && !previous_cke[channel]) begin
      if (reset_at_edge) begin
        channel_fail(channel, "CKE raised while the core is in reset");
      end
      if (busy) begin
        channel_fail(channel, "CKE raised before the PHY completed its initialization");
      end
      self_refresh[channel] = 1'b0;
      exit_cycle[channel] = cycle;
      for (int index = 0; index < 16; index++) begin
        refresh_due[channel][index] = cycle + longint'(timing.txs + timing.trefi);
      end
      add_log(channel, LOG_EXIT, 4'd0, 15'd0, 5'd0, 0, 12'd0);
    end
    if (!cke && previous_cke[channel] && row_opcode != ROW_SRE) begin
      channel_fail(channel, "CKE fell without SRE");
    end
    if (!cke && previous_cke[channel] && reset_at_edge) begin
      channel_fail(channel, "CKE fell while the core is in reset");
    end

    // Rules for every command
    if (any_command) begin
      if (!cke && !(row_opcode == ROW_SRE && previous_cke[channel] && column_opcode == COL_NOP)) begin
        channel_fail(channel, "command with CKE low");
      end
      if (reset_at_edge) begin
        channel_fail(channel, "command while the core is in reset");
      end
      if (busy) begin
        channel_fail(channel, "command during a frequency change");
      end
      if (cycle < exit_cycle[channel] + longint'(timing.txs)) begin
        channel_fail(channel, $sformatf("command %0d cycles after self-refresh exit, tXS is %0d", cycle - exit_cycle[channel],
                                        timing.txs));
      end
      if (cycle < refab_cycle[channel] + longint'(timing.trfc)) begin
        channel_fail(channel, $sformatf("command %0d cycles after REFAB, tRFC is %0d", cycle - refab_cycle[channel],
                                        timing.trfc));
      end
      if (cycle < mrs_cycle[channel] + longint'(timing.tmrd)) begin
        channel_fail(channel, $sformatf("command %0d cycles after MRS, tMRD is %0d", cycle - mrs_cycle[channel],
                                        timing.tmrd));
      end
    end
    if (column_opcode != COL_NOP && (row_opcode == ROW_REFAB || row_opcode == ROW_SRE || row_opcode == ROW_PREA)) begin
      channel_fail(channel, "column command together with PREA, REFAB or SRE");
    end
    if (column_opcode == COL_MRS && row_opcode != ROW_NOP) begin
      channel_fail(channel, "row command together with MRS");
    end

    // Commands that need every bank idle wait for a bank refresh to end
    if (row_opcode inside {ROW_PREA, ROW_REFAB, ROW_SRE} || column_opcode == COL_MRS) begin
      for (int index = 0; index < 16; index++) begin
        if (cycle < refpb_cycle[channel][index] + longint'(timing.trfcpb)) begin
          channel_fail(channel, $sformatf("%0s %0d cycles after REFPB of bank %0d, tRFCpb is %0d",
                                          column_opcode == COL_MRS ? "MRS" : row_name(row_opcode),
                                          cycle - refpb_cycle[channel][index], index, timing.trfcpb));
        end
      end
    end

    // Column command
    case (column_opcode)
      COL_NOP: begin
      end
      COL_RD, COL_WR: begin
        if (!bank_open[channel][column_bank]) begin
          channel_fail(channel, $sformatf("%0s to closed bank %0d", column_opcode == COL_RD ? "RD" : "WR", column_bank));
        end
        if (cycle < act_cycle[channel][column_bank] + longint'(timing.trcd)) begin
          channel_fail(channel, $sformatf("column command %0d cycles after ACT, tRCD is %0d",
                                          cycle - act_cycle[channel][column_bank], timing.trcd));
        end
        if (cycle < column_group[channel][group] + longint'(timing.tccd_l)) begin
          channel_fail(channel, $sformatf("column command %0d cycles after one in bank group %0d, tCCD_L is %0d",
                                          cycle - column_group[channel][group], group, timing.tccd_l));
        end
        if (!mr2_valid[channel]) begin
          channel_fail(channel, "column command before any MRS to mode register 2");
        end else if (mode_needed[channel]) begin
          channel_fail(channel, "column command after a core reset before the MRS to mode register 2");
        end else if (mr2_rate[channel] != rate) begin
          channel_fail(channel, "column command after a frequency change without an MRS to mode register 2");
        end
        column_group[channel][group] = cycle;
        sector = sector_index(channel[0], column_bank, open_row[channel][column_bank], column_number);
        if (column_opcode == COL_RD) begin
          if (cycle < last_write_end[channel] + longint'(timing.twtr)) begin
            channel_fail(channel, $sformatf("RD %0d cycles after the end of a write burst, tWTR is %0d",
                                            cycle - last_write_end[channel], timing.twtr));
          end
          read_return[(cycle + longint'(read_latency[channel])) * 2 + channel] = peek(sector);
          if (!open_reads.exists(sector)) begin
            open_reads[sector] = 0;
          end
          open_reads[sector]++;
          read_cycle[sector] = cycle;
          last_read[channel] = cycle;
          reads++;
          add_log(channel, LOG_RD, column_bank, open_row[channel][column_bank], column_number, 0, 12'd0);
        end else begin
          int delay;
          if (cycle < last_read[channel] + longint'(timing.trtw)) begin
            channel_fail(channel, $sformatf("WR %0d cycles after RD, tRTW is %0d", cycle - last_read[channel], timing.trtw));
          end

          // Each write goes to the row that its read used
          delay = -1;
          if (open_reads.exists(sector) && open_reads[sector] > 0) begin
            open_reads[sector]--;
            delay = int'(cycle - (read_cycle[sector] + longint'(read_latency[channel])));
          end else begin
            channel_fail(channel, $sformatf("WR to bank %0d row %0d column %0d, which has no read of its own in this row",
                                            column_bank, open_row[channel][column_bank], column_number));
          end
          due.sector = sector;
          due.reset_seen = 1'b0;
          write_due[(cycle + longint'(write_latency[channel])) * 2 + channel] = due;
          write_end[channel][column_bank] = cycle + longint'(write_latency[channel]) + 1;
          last_write_end[channel] = cycle + longint'(write_latency[channel]) + 1;
          writes++;
          add_log(channel, LOG_WR, column_bank, open_row[channel][column_bank], column_number, delay, 12'd0);
        end
      end
      COL_MRS: begin
        if (!all_closed(channel)) begin
          channel_fail(channel, "MRS with a bank open");
        end
        if (column_bank == 4'd2) begin
          read_latency[channel] = int'(column[12:7]);
          write_latency[channel] = int'(column[18:13]);
          mr2_valid[channel] = 1'b1;
          mr2_rate[channel] = rate;
          mode_needed[channel] = 1'b0;
          if (read_latency[channel] != timing.rl || write_latency[channel] != timing.wl) begin
            channel_fail(channel, $sformatf("MRS to mode register 2 sets RL %0d and WL %0d, the %0s-rate set holds %0d and %0d",
                                            read_latency[channel], write_latency[channel], rate ? "low" : "high",
                                            timing.rl, timing.wl));
          end
        end
        mrs_cycle[channel] = cycle;
        add_log(channel, LOG_MRS, column_bank, 15'd0, 5'd0, 0, column[18:7]);
      end
      default: begin
        channel_fail(channel, $sformatf("unused column opcode %0d", column_opcode));
      end
    endcase

    // Row command
    case (row_opcode)
      ROW_NOP: begin
      end
      ROW_ACT: begin
        if (bank_open[channel][bank]) begin
          channel_fail(channel, $sformatf("ACT to open bank %0d", bank));
        end
        if (precharge_needed[channel]) begin
          channel_fail(channel, "ACT after a core reset before PREA");
        end
        if (refresh_needed[channel][bank]) begin
          channel_fail(channel, $sformatf("ACT to bank %0d after a core reset before the bank was refreshed", bank));
        end
        if (cycle < refpb_cycle[channel][bank] + longint'(timing.trfcpb)) begin
          channel_fail(channel, $sformatf("ACT %0d cycles after REFPB of bank %0d, tRFCpb is %0d",
                                          cycle - refpb_cycle[channel][bank], bank, timing.trfcpb));
        end
        if (mode_needed[channel]) begin
          channel_fail(channel, "ACT after a core reset before the MRS to mode register 2");
        end
        if (cycle < pre_cycle[channel][bank] + longint'(timing.trp)) begin
          channel_fail(channel, $sformatf("ACT %0d cycles after PRE of bank %0d, tRP is %0d", cycle - pre_cycle[channel][bank],
                                          bank, timing.trp));
        end
        if (cycle < act_cycle[channel][bank] + longint'(timing.trc)) begin
          channel_fail(channel, $sformatf("ACT %0d cycles after ACT of bank %0d, tRC is %0d", cycle - act_cycle[channel][bank],
                                          bank, timing.trc));
        end
        if (cycle < last_act[channel] + longint'(timing.trrd)) begin
          channel_fail(channel, $sformatf("ACT %0d cycles after another ACT, tRRD is %0d", cycle - last_act[channel],
                                          timing.trrd));
        end
        if (cycle < last_refpb[channel] + longint'(timing.trrefd)) begin
          channel_fail(channel, $sformatf("ACT %0d cycles after a REFPB, tRREFD is %0d", cycle - last_refpb[channel],
                                          timing.trrefd));
        end
        if (cycle < act_window[channel][act_pointer[channel]] + longint'(timing.tfaw)) begin
          channel_fail(channel, $sformatf("fifth ACT %0d cycles after the first of four, tFAW is %0d",
                                          cycle - act_window[channel][act_pointer[channel]], timing.tfaw));
        end
        act_window[channel][act_pointer[channel]] = cycle;
        act_pointer[channel] = (act_pointer[channel] + 1) % 4;
        bank_open[channel][bank] = 1'b1;
        open_row[channel][bank] = row[21:7];
        act_cycle[channel][bank] = cycle;
        last_act[channel] = cycle;
        activates++;
        add_log(channel, LOG_ACT, bank, row[21:7], 5'd0, 0, 12'd0);
      end
      ROW_PRE: begin
        if (!bank_open[channel][bank]) begin
          channel_fail(channel, $sformatf("PRE to closed bank %0d", bank));
        end else begin
          close_bank(channel, bank);
        end
        pre_cycle[channel][bank] = cycle;
        add_log(channel, LOG_PRE, bank, 15'd0, 5'd0, 0, 12'd0);
      end
      ROW_PREA: begin
        for (int index = 0; index < 16; index++) begin
          if (bank_open[channel][index]) begin
            close_bank(channel, 4'(index));
          end
          pre_cycle[channel][index] = cycle;
        end
        precharge_needed[channel] = 1'b0;
        add_log(channel, LOG_PREA, 4'd0, 15'd0, 5'd0, 0, 12'd0);
      end
      ROW_REFAB, ROW_SRE: begin
        if (!all_closed(channel)) begin
          channel_fail(channel, $sformatf("%0s with a bank open", row_opcode == ROW_SRE ? "SRE" : "REFAB"));
        end
        for (int index = 0; index < 16; index++) begin
          if (cycle < pre_cycle[channel][index] + longint'(timing.trp)) begin
            channel_fail(channel, $sformatf("%0s %0d cycles after PRE of bank %0d, tRP is %0d",
                                            row_opcode == ROW_SRE ? "SRE" : "REFAB", cycle - pre_cycle[channel][index],
                                            index, timing.trp));
          end
        end
        if (row_opcode == ROW_REFAB) begin
          refab_cycle[channel] = cycle;
          for (int index = 0; index < 16; index++) begin
            refresh_due[channel][index] = cycle + longint'(timing.trefi);
            refresh_needed[channel][index] = 1'b0;
          end
          add_log(channel, LOG_REFAB, 4'd0, 15'd0, 5'd0, 0, 12'd0);
        end else begin
          if (cke) begin
            channel_fail(channel, "SRE with CKE high");
          end
          self_refresh[channel] = 1'b1;
          sre_cycle[channel] = cycle;
          add_log(channel, LOG_SRE, 4'd0, 15'd0, 5'd0, 0, 12'd0);
          ->self_refresh_entry;
        end
      end
      ROW_REFPB: begin
        if (bank_open[channel][bank]) begin
          channel_fail(channel, $sformatf("REFPB to open bank %0d", bank));
        end
        if (cycle < pre_cycle[channel][bank] + longint'(timing.trp)) begin
          channel_fail(channel, $sformatf("REFPB %0d cycles after PRE of bank %0d, tRP is %0d",
                                          cycle - pre_cycle[channel][bank], bank, timing.trp));
        end
        if (cycle < refpb_cycle[channel][bank] + longint'(timing.trfcpb)) begin
          channel_fail(channel, $sformatf("REFPB %0d cycles after REFPB of bank %0d, tRFCpb is %0d",
                                          cycle - refpb_cycle[channel][bank], bank, timing.trfcpb));
        end
        if (cycle < last_refpb[channel] + longint'(timing.trrefd)) begin
          channel_fail(channel, $sformatf("REFPB %0d cycles after another REFPB, tRREFD is %0d", cycle - last_refpb[channel],
                                          timing.trrefd));
        end
        if (cycle < act_cycle[channel][bank] + longint'(timing.trc)) begin
          channel_fail(channel, $sformatf("REFPB %0d cycles after ACT of bank %0d, tRC is %0d", cycle - act_cycle[channel][bank],
                                          bank, timing.trc));
        end
        if (cycle < last_act[channel] + longint'(timing.trrd)) begin
          channel_fail(channel, $sformatf("REFPB %0d cycles after an ACT, tRRD is %0d", cycle - last_act[channel], timing.trrd));
        end
        refpb_cycle[channel][bank] = cycle;
        last_refpb[channel] = cycle;
        refresh_due[channel][bank] = cycle + longint'(timing.trefi);
        refresh_needed[channel][bank] = 1'b0;
        bank_refreshes++;
        add_log(channel, LOG_REFPB, bank, 15'd0, 5'd0, 0, 12'd0);
      end
      default: begin
        channel_fail(channel, $sformatf("unused row opcode %0d", row_opcode));
      end
    endcase

    // Every bank refreshed in each window of tREFI
    if (cke && !self_refresh[channel]) begin
      for (int index = 0; index < 16; index++) begin
        if (cycle > refresh_due[channel][index]) begin
          channel_fail(channel, $sformatf("bank %0d not refreshed for more than tREFI (%0d cycles)", index, timing.trefi));
          refresh_due[channel][index] = cycle + longint'(timing.trefi);
        end
      end
    end
    previous_cke[channel] = cke;
  endtask

  function automatic string row_name(input logic [2:0] opcode);
    case (opcode)
      ROW_PREA: return "PREA";
      ROW_REFAB: return "REFAB";
      default: return "SRE";
    endcase
  endfunction

  function automatic bit all_closed(input int channel);
    for (int index = 0; index < 16; index++) begin
      if (bank_open[channel][index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Close a bank once its row has done its work
  task automatic close_bank(input int channel, input logic [3:0] bank);
    if (cycle < act_cycle[channel][bank] + longint'(timing.tras)) begin
      channel_fail(channel, $sformatf("bank %0d closed %0d cycles after ACT, tRAS is %0d", bank,
                                      cycle - act_cycle[channel][bank], timing.tras));
    end
    if (cycle < write_end[channel][bank] + longint'(timing.twr)) begin
      channel_fail(channel, $sformatf("bank %0d closed %0d cycles after the end of a write burst, tWR is %0d", bank,
                                      cycle - write_end[channel][bank], timing.twr));
    end
    foreach (open_reads[sector]) begin
      if (open_reads[sector] > 0 && sector_channel(sector) == channel[0] && sector_bank(sector) == bank &&
          sector_row(sector) == open_row[channel][bank]) begin
        channel_fail(channel, $sformatf("bank %0d row %0d closed before the write of sector %07h that it read", bank,
                                        open_row[channel][bank], sector));
      end
    end
    bank_open[channel][bank] = 1'b0;
  endtask

endmodule
