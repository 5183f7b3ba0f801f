// Matutum-AMO testbench

module matutum_amo_tb;
  import amo_reference_pkg::*;

  localparam realtime LOW_PERIOD = 1.667;
  localparam realtime FABRIC_PERIOD = 1.0;

  // The specification's longest wait from the ALU slot of a sector's last atomic to its write command
  localparam int WRITE_DELAY_LIMIT = 192;

  // Clocks and resets
  realtime high_period = 1.25;
  realtime core_period = 1.25;
  realtime fabric_edge = -1.0;
  realtime reset_fall = -1.0;
  logic phy_clk_high = 1'b0;
  logic phy_clk_low = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // Request and response links
  logic req_valid;
  logic req_ready;
  logic [63:0] req_header;
  logic [255:0] req_operand;
  logic [31:0] req_byte_enable;
  logic rsp_valid;
  logic rsp_ready;
  logic [255:0] rsp_data;
  logic [15:0] rsp_tag;
  logic [1:0] rsp_status;

  // Configuration port
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // DFI
  logic [39:0] dfi_pc0_row;
  logic [31:0] dfi_pc0_col;
  logic dfi_pc0_cke;
  logic [255:0] dfi_pc0_wrdata;
  logic dfi_pc0_wrdata_en;
  logic [31:0] dfi_pc0_wrdata_mask;
  logic [255:0] dfi_pc0_rddata;
  logic dfi_pc0_rddata_valid;
  logic [39:0] dfi_pc1_row;
  logic [31:0] dfi_pc1_col;
  logic dfi_pc1_cke;
  logic [255:0] dfi_pc1_wrdata;
  logic dfi_pc1_wrdata_en;
  logic [31:0] dfi_pc1_wrdata_mask;
  logic [255:0] dfi_pc1_rddata;
  logic dfi_pc1_rddata_valid;
  logic dfi_init_start;
  logic dfi_init_complete;
  logic [4:0] dfi_frequency;

  // Pass-through
  logic [287:0] pass_in = '0;
  logic [287:0] pass_out;

  // Observations of the links
  int accepted_count;
  logic [63:0] accepted_header;
  logic [255:0] accepted_operand;
  logic [31:0] accepted_byte_enable;
  realtime accepted_time;
  int response_count;
  logic [255:0] response_data;
  logic [15:0] response_tag;
  logic [1:0] response_status;
  realtime response_time;

  int errors = 0;
  string test_name;
  logic [15:0] next_tag = 16'd0;
  int seen_accepts = 0;
  int seen_responses = 0;
  bit recording = 1'b0;
  realtime accept_times[$];
  realtime answer_times[logic [15:0]];
  int answered_at_core_reset = 0;
  bit scan_clocked = 1'b0;

  // Arrivals and commands for the drain check
  logic [24:0] arrival_sector[$];
  logic [15:0] arrival_tag[$];
  realtime arrival_time[$];
  bit drain_pending[2] = '{1'b0, 1'b0};
  longint drain_request_cycle = 0;
  longint drain_read_cycle[$];
  logic [1:0] drain_read_group[$];
  longint drain_write_cycle[$];
  longint drain_write_burst[$];
  logic [1:0] drain_write_group[$];
  bit drain_write_lone[$];
  logic [7:0] burst_offsets[int];

  assign ahb_hready = ahb_hreadyout;

  matutum_amo dut (
    .phy_clk_high(phy_clk_high),
    .phy_clk_low(phy_clk_low),
    .fabric_clk(fabric_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_header(req_header),
    .req_operand(req_operand),
    .req_byte_enable(req_byte_enable),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .dfi_pc0_row(dfi_pc0_row),
    .dfi_pc0_col(dfi_pc0_col),
    .dfi_pc0_cke(dfi_pc0_cke),
    .dfi_pc0_wrdata(dfi_pc0_wrdata),
    .dfi_pc0_wrdata_en(dfi_pc0_wrdata_en),
    .dfi_pc0_wrdata_mask(dfi_pc0_wrdata_mask),
    .dfi_pc0_rddata(dfi_pc0_rddata),
    .dfi_pc0_rddata_valid(dfi_pc0_rddata_valid),
    .dfi_pc1_row(dfi_pc1_row),
    .dfi_pc1_col(dfi_pc1_col),
    .dfi_pc1_cke(dfi_pc1_cke),
    .dfi_pc1_wrdata(dfi_pc1_wrdata),
    .dfi_pc1_wrdata_en(dfi_pc1_wrdata_en),
    .dfi_pc1_wrdata_mask(dfi_pc1_wrdata_mask),
    .dfi_pc1_rddata(dfi_pc1_rddata),
    .dfi_pc1_rddata_valid(dfi_pc1_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  amo_dfi_model dfi (
    .phy_clk_high(phy_clk_high),
    .phy_clk_low(phy_clk_low),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .dfi_pc0_row(dfi_pc0_row),
    .dfi_pc0_col(dfi_pc0_col),
    .dfi_pc0_cke(dfi_pc0_cke),
    .dfi_pc0_wrdata(dfi_pc0_wrdata),
    .dfi_pc0_wrdata_en(dfi_pc0_wrdata_en),
    .dfi_pc0_wrdata_mask(dfi_pc0_wrdata_mask),
    .dfi_pc0_rddata(dfi_pc0_rddata),
    .dfi_pc0_rddata_valid(dfi_pc0_rddata_valid),
    .dfi_pc1_row(dfi_pc1_row),
    .dfi_pc1_col(dfi_pc1_col),
    .dfi_pc1_cke(dfi_pc1_cke),
    .dfi_pc1_wrdata(dfi_pc1_wrdata),
    .dfi_pc1_wrdata_en(dfi_pc1_wrdata_en),
    .dfi_pc1_wrdata_mask(dfi_pc1_wrdata_mask),
    .dfi_pc1_rddata(dfi_pc1_rddata),
    .dfi_pc1_rddata_valid(dfi_pc1_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency)
  );

  amo_reference reference ();

  amo_request_driver requests (
    .clock(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .req_ready(req_ready),
    .req_valid(req_valid),
    .req_header(req_header),
    .req_operand(req_operand),
    .req_byte_enable(req_byte_enable),
    .accepted_count(accepted_count),
    .accepted_header(accepted_header),
    .accepted_operand(accepted_operand),
    .accepted_byte_enable(accepted_byte_enable),
    .accepted_time(accepted_time)
  );

  amo_response_monitor responses (
    .clock(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_ready(rsp_ready),
    .response_count(response_count),
    .response_data(response_data),
    .response_tag(response_tag),
    .response_status(response_status),
    .response_time(response_time)
  );

  amo_ahb_master ahb (
    .clock(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] BENCH ERROR %s: %s", $time, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + dfi.errors + reference.errors + responses.errors + ahb.errors;
  endfunction

  // Clock generators, offset so that no two edges meet
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      high_period = text.atoreal();
    end
    core_period = high_period;
    #0.1;
    forever begin
      phy_clk_high = 1'b1;
      #(high_period / 2.0);
      phy_clk_high = 1'b0;
      #(high_period / 2.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      phy_clk_low = 1'b1;
      #0.834;
      phy_clk_low = 1'b0;
      #0.833;
    end
  end

  initial begin
    #0.23;
    forever begin
      fabric_clk = 1'b1;
      fabric_edge = $realtime;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  initial begin
    #0.5;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // Feed the reference model from the links
  always @(accepted_count) begin
    if (accepted_count == seen_accepts + 1) begin
      seen_accepts = accepted_count;
      if (dfi.trace) begin
        $display("[%0t] trace request tag %04h sector %07h opcode %0d half %0d enables %08h operand %064h", $time,
                 accepted_header[63:48], accepted_header[29:5], accepted_header[35:32], accepted_header[4],
                 accepted_byte_enable, accepted_operand);
      end
      reference.accept(accepted_header, accepted_operand, accepted_byte_enable);
      arrival_sector.push_back(accepted_header[29:5]);
      arrival_tag.push_back(accepted_header[63:48]);
      arrival_time.push_back(accepted_time);
      if (recording) begin
        accept_times.push_back(accepted_time);
      end
    end
  end

  always @(response_count) begin
    if (response_count == seen_responses + 1) begin
      seen_responses = response_count;
      if (dfi.trace) begin
        $display("[%0t] trace response tag %04h status %02b data %064h", $time, response_tag, response_status, response_data);
      end
      reference.respond(response_tag, response_data, response_status);
      answer_times[response_tag] = response_time;
    end
  end

  // Pass-through is the input one fabric cycle late, whatever the resets do
  initial begin
    logic [287:0] previous;
    bit primed;
    primed = 1'b0;
    previous = '0;
    forever begin
      @(posedge fabric_clk);
      #0.1;
      pass_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      #0.8;
      if (primed && !scan_clocked && pass_out !== previous) begin
        fail($sformatf("pass_out %072h, expected %072h", pass_out, previous));
      end
      previous = pass_in;
      primed = 1'b1;
    end
  end

  // Fabric-side outputs change only on a fabric_clk edge or when a reset asserts
  initial begin
    forever begin
      @(req_ready or rsp_valid or rsp_data or rsp_tag or rsp_status or ahb_hreadyout or ahb_hresp or ahb_hrdata or pass_out);
      if ($realtime > 2.0 && $realtime != fabric_edge && $realtime != reset_fall && !scan_clocked) begin
        fail("fabric-side output changed off a fabric_clk edge");
      end
    end
  end

  // Link ports go idle at once when a reset asserts
  always @(negedge fabric_rst_n or negedge core_rst_n) begin
    reset_fall = $realtime;
    #0.001;
    if (req_ready || rsp_valid) begin
      fail("req_ready or rsp_valid high just after a reset asserted");
    end
    if (!fabric_rst_n && (!ahb_hreadyout || ahb_hresp)) begin
      fail("hreadyout low or hresp high just after fabric_rst_n asserted");
    end
  end

  // Link ports stay idle during either reset and before initialization
  initial begin
    bit early_ready;
    early_ready = 1'b0;
    forever begin
      @(posedge fabric_clk);
      #0.9;
      if (!core_rst_n || !fabric_rst_n) begin
        if (req_ready || rsp_valid) begin
          fail("req_ready or rsp_valid high during a reset");
        end
      end else if (dfi.powered && !(dfi.mr2_valid[0] && dfi.mr2_valid[1]) && req_ready && !early_ready) begin
        fail("req_ready high before the DRAM was initialized");
        early_ready = 1'b1;
      end
    end
  end

  // Note each rate request on the AHB port. The drain of its self-refresh entry has begun by the end of the transfer.
  initial begin
    bit data_phase;
    logic [11:0] address;
    logic write;
    data_phase = 1'b0;
    forever begin
      @(posedge fabric_clk);
      #0.9;
      if (!core_rst_n) begin
        drain_pending = '{1'b0, 1'b0};
      end
      if (!fabric_rst_n) begin
        data_phase = 1'b0;
      end else begin
        if (data_phase && ahb_hreadyout) begin
          data_phase = 1'b0;
          if (write && address == REG_CONTROL && !ahb_hresp && ahb_hwdata[0] != dfi.rate && !dfi.self_refresh[0] &&
              !dfi.self_refresh[1] && !drain_pending[0] && !drain_pending[1]) begin
            drain_pending = '{1'b1, 1'b1};
            drain_request_cycle = dfi.cycle;
          end
        end
        if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
          data_phase = 1'b1;
          address = ahb_haddr;
          write = ahb_hwrite;
        end
      end
    end
  end

  // Check each drain when its SRE leaves
  initial begin
    forever begin
      @(dfi.self_refresh_entry);
      for (int channel = 0; channel < 2; channel++) begin
        if (drain_pending[channel] && dfi.sre_cycle[channel] == dfi.cycle) begin
          drain_pending[channel] = 1'b0;
          check_drain(channel);
        end
      end
    end
  end

  // Stop early on a flood of errors
  initial begin
    int limit;
    if (!$value$plusargs("error_limit=%d", limit)) begin
      limit = 40;
    end
    forever begin
      #500.0;
      if (total_errors() > limit) begin
        $display("[%0t] too many errors, stopping", $time);
        finish();
      end
    end
  end

  task automatic finish();
    int total;
    total = total_errors();
    $display("[%0t] %s: %0d atomics accepted, %0d answered, %0d dropped by resets, %0d errors", $time, test_name,
             reference.accepted, reference.answered, reference.dropped, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Waits
  task automatic fabric_cycles(input int count);
    repeat (count) begin
      @(posedge fabric_clk);
    end
    #0.1;
  endtask

  task automatic core_cycles(input int count);
    #(real'(count) * core_period);
    @(posedge fabric_clk);
    #0.1;
  endtask

  // Register access
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb.transfer(address, 1'b0, 3'b010, 32'd0, data, error);
    if (error) begin
      fail($sformatf("ERROR response reading register %03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb.transfer(address, 1'b1, 3'b010, data, unused, error);
    if (error) begin
      fail($sformatf("ERROR response writing register %03h", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // Value that a register holds after a write. TIMING0 takes tCCD_L up to 4, TIMING1 the nearest latencies that the
  // controller serves (WL 3 to 10, RL up to WL + 14, and tRTW at least RL - WL + 1), and TIMING2 tREFI from 1,024.
  function automatic logic [31:0] held_value(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] held;
    int wl;
    int rl;
    int trtw;
    held = value & register_mask(address);
    if ((address == REG_TIMING_HIGH || address == REG_TIMING_LOW) && held[31:28] > 4'd4) begin
      held[31:28] = 4'd4;
    end
    if ((address == REG_TIMING_HIGH + 12'h8 || address == REG_TIMING_LOW + 12'h8) && held[15:0] < 16'd1024) begin
      held[15:0] = 16'd1024;
    end
    if (address == REG_TIMING_HIGH + 12'h4 || address == REG_TIMING_LOW + 12'h4) begin
      wl = int'(held[30:26]);
      rl = int'(held[25:20]);
      trtw = int'(held[13:10]);
      wl = wl < 3 ? 3 : (wl > 10 ? 10 : wl);
      rl = rl > wl + 14 ? wl + 14 : rl;
      trtw = trtw < rl - wl + 1 ? rl - wl + 1 : trtw;
      held[30:26] = 5'(wl);
      held[25:20] = 6'(rl);
      held[13:10] = 4'(trtw);
    end
    return held;
  endfunction

  // Write a timing register and hold the DFI model to the value that it reads back
  task automatic program_timing(input logic rate, input int number, input logic [31:0] value, output logic [31:0] held);
    logic [11:0] address;
    address = (rate ? REG_TIMING_LOW : REG_TIMING_HIGH) + 12'(4 * number);
    write_register(address, value);
    read_register(address, held);
    case (number)
      0: begin
        dfi.programmed[rate].trcd = int'(held[5:0]);
        dfi.programmed[rate].trp = int'(held[11:6]);
        dfi.programmed[rate].tras = int'(held[17:12]);
        dfi.programmed[rate].trc = int'(held[23:18]);
        dfi.programmed[rate].trrd = int'(held[27:24]);
        dfi.programmed[rate].tccd_l = int'(held[31:28]);
      end
      1: begin
        dfi.programmed[rate].tfaw = int'(held[5:0]);
        dfi.programmed[rate].twtr = int'(held[9:6]);
        dfi.programmed[rate].trtw = int'(held[13:10]);
        dfi.programmed[rate].twr = int'(held[19:14]);
        dfi.programmed[rate].rl = int'(held[25:20]);
        dfi.programmed[rate].wl = int'(held[30:26]);
      end
      2: begin
        dfi.programmed[rate].trefi = int'(held[15:0]);
        dfi.programmed[rate].trfc = int'(held[24:16]);
      end
      default: begin
        dfi.programmed[rate].txs = int'(held[9:0]);
        dfi.programmed[rate].tmrd = int'(held[15:10]);
        dfi.programmed[rate].tcksre = int'(held[21:16]);
      end
    endcase
    if (rate == dfi.rate) begin
      dfi.timing = dfi.programmed[rate];
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, output bit busy_seen);
    logic [31:0] status;
    int polls;
    polls = 0;
    busy_seen = 1'b0;
    do begin
      read_register(REG_STATUS, status);
      busy_seen |= |(status & STATUS_BUSY);
      polls++;
    end while ((status & mask) !== value && polls < limit);
    if ((status & mask) !== value) begin
      fail($sformatf("STATUS %08h never reached %08h under mask %08h", status, value, mask));
    end
  endtask

  // Stimulus
  function automatic logic [255:0] random_operand();
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      case ($urandom_range(3))
        0: value[32 * lane +: 32] = $urandom_range(255);
        1: value[32 * lane +: 32] = 32'hFFFF_FF00 | 32'($urandom_range(255));
        default: value[32 * lane +: 32] = $urandom;
      endcase
    end
    return value;
  endfunction

  function automatic logic [31:0] random_byte_enable();
    case ($urandom_range(7))
      0, 1: return 32'hFFFF_FFFF;
      2: return 32'd0;
      3: return 32'd1 << $urandom_range(31);
      4: return 32'h0000_FFFF;
      5: return 32'hFFFF_0000;
      default: return $urandom;
    endcase
  endfunction

  task automatic send(input logic [24:0] sector, input logic [3:0] opcode, input logic [255:0] operand,
                      input logic [31:0] byte_enable, input logic half, input int gap);
    requests.push(make_header(next_tag, opcode, sector, half, $urandom), operand, byte_enable, gap);
    next_tag++;
  endtask

  task automatic send_random(input logic [24:0] sector, input int gap);
    send(sector, 4'($urandom_range(9)), random_operand(), random_byte_enable(), 1'($urandom), gap);
  endtask

  // Wait for every answerable response
  task automatic wait_responses(input realtime limit);
    realtime start;
    start = $realtime;
    while ((reference.answerable_count() > 0 || requests.pending() > 0) && $realtime - start < limit) begin
      @(posedge fabric_clk);
    end
    #0.1;
    if (reference.answerable_count() > 0 || requests.pending() > 0) begin
      fail($sformatf("%0d responses missing and %0d requests not taken after %0.0f ns", reference.answerable_count(),
                     requests.pending(), limit));
    end
  endtask

  // Wait for the block to drain, then for the last write bursts
  task automatic wait_idle();
    bit busy_seen;
    wait_status(STATUS_BUSY | STATUS_IDLE | STATUS_SELF_REFRESH, STATUS_IDLE, 2000, busy_seen);
    core_cycles(64);
    if (dfi.pending_reads() != 0) begin
      fail($sformatf("%0d sector reads never written back", dfi.pending_reads()));
    end
  endtask

  // Settle the sectors that a reset left open
  task automatic resolve_resets();
    int count;
    count = reference.doubtful_count();
    while (reference.doubtful_count() > 0) begin
      logic [24:0] sector;
      sector = reference.first_doubtful();
      reference.resolve(sector, dfi.peek(sector));
    end
    $display("[%0t] resolved %0d sectors after resets, %0d atomics got no response", $time, count, reference.dropped);
  endtask

  // DRAM contents equal the reference image
  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < reference.touched_count(); index++) begin
      logic [24:0] sector;
      sector = reference.touched_sector(index);
      if (reference.is_doubtful(sector)) begin
        fail($sformatf("sector %07h still unresolved after a reset", sector));
      end else if (dfi.peek(sector) !== reference.current(sector)) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("DRAM sector %07h holds %064h, expected %064h", sector, dfi.peek(sector), reference.current(sector)));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%0d DRAM sectors differ from the reference", mismatches));
    end
    $display("[%0t] memory: %0d sectors compared, %0d differ", $time, reference.touched_count(), mismatches);
    reference.confirm();
  endtask

  // Counters agree with what the links and the DRAM saw
  task automatic check_counters(input bit exact_completed);
    logic [31:0] data;
    expect_register(REG_LEVEL, 32'd0, 32'h003F_01FF);
    expect_register(REG_ACTIVATES, 32'(dfi.activates), 32'hFFFF_FFFF);
    read_register(REG_COMPLETED, data);
    if (exact_completed && data != 32'(reference.answered - answered_at_core_reset)) begin
      fail($sformatf("COMPLETED reads %0d, %0d atomics were answered since reset", data,
                     reference.answered - answered_at_core_reset));
    end
    $display("[%0t] counters: COMPLETED %0d, ACTIVATES %0d", $time, data, dfi.activates);
  endtask

  task automatic check_all_now(input bit exact_completed);
    wait_responses(20000.0);
    wait_idle();
    resolve_resets();
    if (reference.outstanding_count() != 0) begin
      fail($sformatf("%0d atomics never answered", reference.outstanding_count()));
    end
    check_memory();
    check_counters(exact_completed);
  endtask

  // Power-on, both resets together
  task automatic power_on_now();
    bit busy_seen;
    $display("[%0t] %s: power-on", $time, test_name);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_period = high_period;
    #40.0;
    @(posedge fabric_clk);
    #0.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    answered_at_core_reset = reference.answered;
    fabric_cycles(2);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY, 4000, busy_seen);
    $display("[%0t] %s: ready", $time, test_name);
  endtask

  // Run the long common procedures in a process of their own, so that they are not copied into every caller
  localparam int PROCEDURE_CHECK_ALL = 1;
  localparam int PROCEDURE_POWER_ON = 2;
  int procedure = 0;
  bit procedure_exact = 1'b0;

  initial begin
    forever begin
      wait (procedure != 0);
      case (procedure)
        PROCEDURE_CHECK_ALL: check_all_now(procedure_exact);
        default: power_on_now();
      endcase
      procedure = 0;
    end
  end

  task automatic check_all(input bit exact_completed);
    procedure_exact = exact_completed;
    procedure = PROCEDURE_CHECK_ALL;
    wait (procedure == 0);
  endtask

  task automatic power_on();
    procedure = PROCEDURE_POWER_ON;
    wait (procedure == 0);
  endtask

  // Program the write group for traffic
  task automatic configure();
    write_register(REG_WRITE_GROUP, 32'd14);
  endtask

  // Change rate through CONTROL.RATE
  task automatic change_rate(input logic rate);
    logic [31:0] control;
    int changes;
    changes = dfi.frequency_changes;
    $display("[%0t] %s: rate change to %0s", $time, test_name, rate ? "low" : "high");
    read_register(REG_CONTROL, control);
    write_register(REG_CONTROL, {control[31:1], rate});
    finish_rate_change(rate, changes);
  endtask

  task automatic finish_rate_change(input logic rate, input int changes);
    bit busy_seen;
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY | (rate ? STATUS_RATE : 32'd0), 8000, busy_seen);
    if (dfi.frequency_changes != changes + 1 || dfi.rate != rate) begin
      fail($sformatf("DFI model saw %0d frequency changes and runs at rate %0d", dfi.frequency_changes - changes, dfi.rate));
    end
    core_period = rate ? LOW_PERIOD : high_period;
    $display("[%0t] %s: now at %0s rate", $time, test_name, rate ? "low" : "high");
  endtask

  // Set CONTROL.HOLD
  task automatic hold_issue(input bit hold);
    logic [31:0] control;
    read_register(REG_CONTROL, control);
    write_register(REG_CONTROL, {control[31:2], hold, control[0]});
  endtask

  task automatic wait_queued(input int count);
    logic [31:0] level;
    int polls;
    polls = 0;
    do begin
      read_register(REG_LEVEL, level);
      polls++;
    end while (level[8:0] != 9'(count) && polls < 300);
    if (level[8:0] != 9'(count)) begin
      fail($sformatf("LEVEL shows %0d queued atomics, expected %0d", level[8:0], count));
    end
  endtask

  task automatic wait_accepted(input int count, input realtime limit);
    realtime start;
    start = $realtime;
    while (accepted_count < count && $realtime - start < limit) begin
      @(posedge fabric_clk);
    end
    #0.1;
    if (accepted_count < count) begin
      fail($sformatf("only %0d requests taken, waited for %0d", accepted_count, count));
    end
  endtask

  // Random traffic over a set of rows
  task automatic send_traffic(input int count, input logic [14:0] first_row, input int rows, input int gap_limit);
    for (int number = 0; number < count; number++) begin
      int pick;
      pick = $urandom_range(31);
      send_random(sector_index(pick[4], pick[3:0], first_row + 15'($urandom_range(rows - 1)), 5'($urandom)),
                  $urandom_range(gap_limit));
    end
  endtask

  // Reference workload
  task automatic run_workload(input logic low_rate);
    localparam int COUNT = 12000;
    logic [14:0] active_row[32];
    real cycles;
    power_on();
    configure();
    if (low_rate) begin
      change_rate(1'b1);
    end

    // One active row in every bank, one replaced after every 64 atomics
    for (int index = 0; index < 32; index++) begin
      active_row[index] = 15'($urandom);
    end
    for (int number = 0; number < COUNT; number++) begin
      int pick;
      if (number > 0 && number % 64 == 0) begin
        logic [14:0] row;
        pick = $urandom_range(31);
        do begin
          row = 15'($urandom);
        end while (row == active_row[pick]);
        active_row[pick] = row;
      end
      pick = $urandom_range(31);
      send(sector_index(pick[4], pick[3:0], active_row[pick], 5'($urandom)), 4'($urandom_range(9)), random_operand(),
           $urandom, 1'($urandom), 0);
    end

    // Measure over the steady window
    accept_times.delete();
    recording = 1'b1;
    $display("[%0t] %s: %0d atomics offered every fabric cycle", $time, test_name, COUNT);
    wait_accepted(COUNT, 200000.0);
    recording = 1'b0;
    check_all(1'b1);
    if (accept_times.size() == COUNT) begin
      cycles = (accept_times[COUNT - 1] - accept_times[255]) / core_period;
      $display("[%0t] %s: %0d bank refreshes during the run", $time, test_name, dfi.bank_refreshes);
      $display("FIGURE %s %0.3f", low_rate ? "intake_cycles_per_atomic_low" : "intake_cycles_per_atomic",
               cycles / real'(COUNT - 256));

      // Acceptances are seen on fabric edges, so one fabric cycle is allowed for sampling
      if (cycles > 2.0 * real'(COUNT - 256) + FABRIC_PERIOD / core_period) begin
        fail($sformatf("intake took %0.1f core cycles for %0d atomics, more than two a piece", cycles, COUNT - 256));
      end
    end else begin
      fail($sformatf("%0d acceptances recorded, expected %0d", accept_times.size(), COUNT));
    end
    check_refresh_overlap();
  endtask

  // Other banks of a pseudo-channel take ACT and column commands while one bank refreshes
  task automatic check_refresh_overlap();
    longint refresh_cycle[2];
    logic [3:0] refresh_bank[2];
    int windows[2];
    int activates[2];
    int columns[2];
    timing_t timing;
    timing = reset_timing(dfi.rate);
    for (int channel = 0; channel < 2; channel++) begin
      refresh_cycle[channel] = -1000000;
      windows[channel] = 0;
      activates[channel] = 0;
      columns[channel] = 0;
    end
    foreach (dfi.log[index]) begin
      int channel;
      bit inside_window;
      channel = dfi.log[index].channel;
      inside_window = dfi.log[index].cycle < refresh_cycle[channel] + longint'(timing.trfcpb) &&
                      dfi.log[index].bank != refresh_bank[channel];
      case (dfi.log[index].kind)
        dfi.LOG_REFPB: begin
          refresh_cycle[channel] = dfi.log[index].cycle;
          refresh_bank[channel] = dfi.log[index].bank;
          windows[channel]++;
        end
        dfi.LOG_ACT: activates[channel] += int'(inside_window);
        dfi.LOG_RD, dfi.LOG_WR: columns[channel] += int'(inside_window);
        default: begin
        end
      endcase
    end
    for (int channel = 0; channel < 2; channel++) begin
      $display("[%0t] %s: pc%0d, %0d ACT and %0d column commands to other banks within tRFCpb of %0d REFPB", $time,
               test_name, channel, activates[channel], columns[channel], windows[channel]);
      if (windows[channel] == 0 || activates[channel] == 0 || columns[channel] == 0) begin
        fail($sformatf("pc%0d: the other banks did not work while a bank refreshed", channel));
      end
    end
  endtask

  // Reads of one bank group that the largest tCCD_L holds apart book their ALU slots ever further ahead, so the atomic
  // chained behind each read waits many slots for its predecessor's result
  task automatic run_far_chains(input logic [24:0] hot);
    localparam int PAIRS = 12;
    logic [31:0] timing0;
    logic [31:0] held;

    // Program the largest tCCD_L that TIMING0 holds while idle, and check the DFI against it
    wait_idle();
    timing0 = timing_register(1'b0, 0);
    program_timing(1'b0, 0, {4'd15, timing0[27:0]}, held);
    $display("[%0t] %s: chained pairs behind reads held apart by tCCD_L %0d", $time, test_name, held[31:28]);

    // Queue the pairs, then let issue run
    hold_issue(1'b1);
    for (int column = 0; column < PAIRS; column++) begin
      logic [24:0] sector;
      sector = sector_index(sector_channel(hot), sector_bank(hot), sector_row(hot), 5'(column));
      send(sector, OP_ADD, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
      send(sector, OP_ADD, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
    end
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    wait_queued(2 * PAIRS);
    hold_issue(1'b0);
    wait_responses(20000.0);

    // Restore the timing set while idle
    wait_idle();
    program_timing(1'b0, 0, timing0, held);
  endtask

  // One hot sector among others
  task automatic run_hot_sector();
    logic [24:0] hot;
    logic [24:0] other;
    logic [24:0] far;
    power_on();
    configure();
    hot = sector_index(1'b0, 4'd5, 15'd77, 5'd3);
    other = sector_index(1'b0, 4'd5, 15'd77, 5'd9);
    far = sector_index(1'b1, 4'd2, 15'd500, 5'd17);

    // A to S, B to T, A2 to S
    $display("[%0t] %s: A to S, B to T, A2 to S", $time, test_name);
    for (int round = 0; round < 16; round++) begin
      send(hot, OP_ADD, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
      send(other, OP_XOR, random_operand(), random_byte_enable(), 1'b0, 0);
      send(hot, OP_SWAP, random_operand(), random_byte_enable(), 1'b0, 0);
      if (round % 4 == 3) begin
        send_random(far, 0);
      end
    end
    wait_responses(20000.0);

    // Back-to-back atomics to one sector
    $display("[%0t] %s: back-to-back atomics to one sector", $time, test_name);
    for (int round = 0; round < 32; round++) begin
      send_random(hot, 0);
    end
    wait_responses(20000.0);

    // Exchanges that straddle the write of the in-flight entry
    $display("[%0t] %s: exchanges around the write of the in-flight entry", $time, test_name);
    for (int gap = 0; gap < 48; gap++) begin
      send(hot, OP_SWAP, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
      send(hot, OP_SWAP, random_operand(), 32'hFFFF_FFFF, 1'b0, gap);
      send(hot, OP_SWAP, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
      if (gap % 3 == 0) begin
        send(other, OP_SWAP, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
        send(hot, OP_ADD, random_operand(), 32'hFFFF_FFFF, 1'b0, 0);
      end
      wait_responses(20000.0);
    end

    // Chain pairs behind reads that a long tCCD_L books far ahead
    run_far_chains(hot);

    // Hot sector mixed with its row, a conflicting row and the other pseudo-channel
    $display("[%0t] %s: hot sector in mixed traffic", $time, test_name);
    for (int round = 0; round < 300; round++) begin
      case ($urandom_range(5))
        0, 1, 2: send_random(hot, $urandom_range(2));
        3: send_random(sector_index(1'b0, 4'd5, 15'd77, 5'($urandom)), $urandom_range(2));
        4: send_random(sector_index(1'b0, 4'd5, 15'd78, 5'($urandom_range(3))), $urandom_range(2));
        default: send_random(sector_index(1'b1, 4'($urandom), 15'd500, 5'($urandom_range(3))), $urandom_range(2));
      endcase
    end
    responses.ready_percent = 60;
    check_all(1'b1);
  endtask

  // Many sectors of one row
  task automatic run_hot_row();
    logic [14:0] row;
    int order[32];
    longint previous;
    int spaced;
    bit write_seen;
    power_on();
    configure();
    row = 15'd1234;
    for (int index = 0; index < 32; index++) begin
      order[index] = index;
    end
    order.shuffle();

    // Queue every sector of the row, then let issue run
    $display("[%0t] %s: 64 atomics queued on one row", $time, test_name);
    hold_issue(1'b1);
    for (int index = 0; index < 32; index++) begin
      send_random(sector_index(1'b1, 4'd6, row, 5'(order[index])), 0);
    end
    for (int index = 0; index < 32; index++) begin
      send_random(sector_index(1'b1, 4'd6, row, 5'($urandom)), 0);
    end
    wait_accepted(64, 10000.0);
    wait_queued(64);
    dfi.clear_log();
    hold_issue(1'b0);
    wait_responses(20000.0);

    // Reads before the first write go out every two core cycles
    spaced = 0;
    previous = -1;
    write_seen = 1'b0;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].channel == 1 && dfi.log[index].kind == dfi.LOG_WR) begin
        write_seen = 1'b1;
      end
      if (!write_seen && dfi.log[index].channel == 1 && dfi.log[index].kind == dfi.LOG_RD) begin
        if (previous >= 0 && dfi.log[index].cycle - previous != 2) begin
          fail($sformatf("hot row read %0d cycles after the one before", dfi.log[index].cycle - previous));
        end
        previous = dfi.log[index].cycle;
        spaced++;
      end
    end
    if (spaced < 8) begin
      fail($sformatf("only %0d reads before the first write of the hot row", spaced));
    end
    $display("[%0t] %s: %0d reads before the first write, two core cycles apart", $time, test_name, spaced);

    // A stream over the row and its neighbour in the other pseudo-channel
    $display("[%0t] %s: streaming one row", $time, test_name);
    for (int index = 0; index < 300; index++) begin
      send_random(sector_index(1'($urandom_range(3) == 0), 4'd6, row, 5'($urandom)), 0);
    end
    check_all(1'b1);
  endtask

  // A row whose hits are done closes for the waiting row once tWR allows. Allow 16 cycles for the decision, far less
  // than the age limit or a refresh would take to close it.
  task automatic check_lone_close(input logic channel, input logic [3:0] bank, input logic [14:0] old_row);
    longint last_write;
    longint close_cycle;
    longint earliest;
    timing_t timing;
    timing = reset_timing(dfi.rate);
    last_write = -1;
    close_cycle = -1;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].channel == int'(channel) && dfi.log[index].bank == bank) begin
        if (dfi.log[index].kind == dfi.LOG_WR && dfi.log[index].row == old_row) begin
          last_write = dfi.log[index].cycle;
          close_cycle = -1;
        end
        if (dfi.log[index].kind == dfi.LOG_PRE && last_write >= 0 && close_cycle < 0) begin
          close_cycle = dfi.log[index].cycle;
        end
      end
    end
    earliest = last_write + longint'(timing.wl + 1 + timing.twr);
    if (last_write < 0 || close_cycle < 0) begin
      fail($sformatf("bank %0d of pc%0d: row %0d never written and closed", bank, channel, old_row));
    end else if (close_cycle > earliest + 16) begin
      fail($sformatf("row %0d closed %0d cycles after tWR allowed it, with another row waiting", old_row,
                     close_cycle - earliest));
    end
  endtask

  // Rows of one bank competing
  task automatic run_row_conflict();
    logic [31:0] age_limit;
    longint first_read;
    longint act_cycle;
    int late_reads;
    int reads_after;
    power_on();
    configure();

    // A lone hit on the open row while another row of the bank waits
    $display("[%0t] %s: lone hits with a waiting row", $time, test_name);
    for (int round = 0; round < 12; round++) begin
      logic channel;
      logic [3:0] bank;
      channel = 1'(round);
      bank = 4'(round * 5);
      send_random(sector_index(channel, bank, 15'd100 + 15'(round), 5'd1), 0);
      wait_responses(20000.0);
      dfi.clear_log();
      send_random(sector_index(channel, bank, 15'd100 + 15'(round), 5'd5), 0);
      send_random(sector_index(channel, bank, 15'd200 + 15'(round), 5'd5), round);
      if (round % 3 == 0) begin
        send_random(sector_index(channel, bank, 15'd100 + 15'(round), 5'd6), 2);
      end
      wait_responses(20000.0);
      check_lone_close(channel, bank, 15'd100 + 15'(round));
    end

    // A long batch runs into the age limit
    $display("[%0t] %s: age limit", $time, test_name);
    age_limit = 32'd40;
    write_register(REG_AGE_LIMIT, age_limit);
    hold_issue(1'b1);
    for (int index = 0; index < 64; index++) begin
      send_random(sector_index(1'b0, 4'd9, 15'd300, 5'(index)), 0);
    end
    send_random(sector_index(1'b0, 4'd9, 15'd301, 5'd0), 0);
    for (int index = 0; index < 32; index++) begin
      send_random(sector_index(1'b0, 4'd9, 15'd300, 5'(index)), 0);
    end
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    dfi.clear_log();
    hold_issue(1'b0);
    wait_responses(20000.0);

    // Row 300 serves hits for at most the age limit once row 301 waits
    first_read = -1;
    act_cycle = -1;
    late_reads = 0;
    reads_after = 0;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].channel == 0 && dfi.log[index].bank == 4'd9) begin
        if (dfi.log[index].kind == dfi.LOG_ACT && dfi.log[index].row == 15'd301 && act_cycle < 0) begin
          act_cycle = dfi.log[index].cycle;
        end
        if (dfi.log[index].kind == dfi.LOG_RD && dfi.log[index].row == 15'd300) begin
          if (first_read < 0) begin
            first_read = dfi.log[index].cycle;
          end
          if (act_cycle < 0 && dfi.log[index].cycle > first_read + longint'(age_limit) + 8) begin
            late_reads++;
          end
          if (act_cycle >= 0) begin
            reads_after++;
          end
        end
      end
    end
    if (act_cycle < 0) begin
      fail("row 301 never opened");
    end
    if (late_reads > 0) begin
      fail($sformatf("row 300 served %0d reads past the age limit while row 301 waited", late_reads));
    end
    if (reads_after == 0) begin
      fail("row 300 finished before row 301 opened, so the age limit was not reached");
    end
    $display("[%0t] %s: row 301 opened %0d cycles after the first read of row 300, %0d reads of row 300 followed",
             $time, test_name, act_cycle - first_read, reads_after);
    write_register(REG_AGE_LIMIT, 32'd128);
    check_all(1'b1);
    check_idle_bank();
    check_all(1'b1);
    check_short_age_limits();
    check_long_tras();
  endtask

  // A row in an idle bank opens at once under CONTROL.HOLD, behind 27 rows of the other pseudo-channel and a hit held
  // on the open row of the neighbouring bank. Only a refresh of the bank itself may delay it, by tRFCpb and tRP.
  task automatic check_idle_bank();
    timing_t timing;
    longint accept_cycle;
    longint act_cycle;
    timing = reset_timing(dfi.rate);
    $display("[%0t] %s: idle bank beside an open row", $time, test_name);
    send_random(sector_index(1'b0, 4'd4, 15'd10, 5'd0), 0);
    wait_responses(20000.0);
    hold_issue(1'b1);
    for (int index = 0; index < 27; index++) begin
      send_random(sector_index(1'b1, 4'(index % 16), 15'd40 + 15'(index / 16), 5'(index)), 0);
    end
    send_random(sector_index(1'b0, 4'd4, 15'd10, 5'd1), 0);
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    dfi.clear_log();
    send_random(sector_index(1'b0, 4'd5, 15'd20, 5'd0), 0);
    wait_accepted(accepted_count + 1, 10000.0);
    accept_cycle = dfi.cycle;
    wait_queued(29);
    core_cycles(200);
    hold_issue(1'b0);
    wait_responses(20000.0);
    act_cycle = -1;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].kind == dfi.LOG_ACT && dfi.log[index].channel == 0 && dfi.log[index].bank == 4'd5 &&
          act_cycle < 0) begin
        act_cycle = dfi.log[index].cycle;
      end
    end
    if (act_cycle < 0) begin
      fail("the row of the idle bank never opened");
    end else if (act_cycle > accept_cycle + longint'(timing.trfcpb + timing.trp + 16)) begin
      fail($sformatf("the row of the idle bank opened %0d cycles after its atomic was taken", act_cycle - accept_cycle));
    end else begin
      $display("[%0t] %s: the row of the idle bank opened %0d cycles after its atomic was taken", $time, test_name,
               act_cycle - accept_cycle);
    end
  endtask

  // Two rows of one bank queued under CONTROL.HOLD, so that each waits on the other from the start. However small
  // AGE_LIMIT is, every opening must serve a read, unless a refresh closes it, and all eight atomics are answered.
  task automatic check_short_age_limit(input int age_limit, input logic [14:0] row);
    localparam logic [3:0] BANK = 4'd3;
    int openings;
    int reads;
    int empty;
    int open_reads;
    bit open;
    bit empty_close;
    int missing;
    write_register(REG_AGE_LIMIT, 32'(age_limit));
    hold_issue(1'b1);
    for (int index = 0; index < 8; index++) begin
      send_random(sector_index(1'b0, BANK, row + 15'(index / 4), 5'(index % 4)), 0);
    end
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    wait_queued(8);
    fabric_cycles(100);
    dfi.clear_log();
    hold_issue(1'b0);
    wait_responses(4000.0);
    missing = reference.answerable_count();

    // Count the openings of the bank that a PRE closed with no read
    openings = 0;
    reads = 0;
    empty = 0;
    open_reads = 0;
    open = 1'b0;
    empty_close = 1'b0;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].channel == 0 && (dfi.log[index].bank == BANK || dfi.log[index].kind == dfi.LOG_PREA)) begin
        case (dfi.log[index].kind)
          dfi.LOG_ACT: begin
            empty += int'(empty_close);
            empty_close = 1'b0;
            open = 1'b1;
            open_reads = 0;
            openings++;
          end
          dfi.LOG_RD: begin
            open_reads++;
            reads++;
          end
          dfi.LOG_PRE, dfi.LOG_PREA: begin
            if (open) begin
              empty_close = open_reads == 0;
              open = 1'b0;
            end
          end
          dfi.LOG_REFPB: empty_close = 1'b0;
          default: begin
          end
        endcase
      end
    end
    empty += int'(empty_close);
    if (missing > 0 || empty > 0) begin
      fail($sformatf("AGE_LIMIT %0d at %0s rate: %0d of 8 atomics unanswered, %0d of %0d openings of bank %0d closed with no read",
                     age_limit, dfi.rate ? "low" : "high", missing, empty, openings, BANK));

      // Restore the reset limit, which frees a bank that the short one left alternating
      write_register(REG_AGE_LIMIT, 32'd128);
      wait_responses(20000.0);
    end else begin
      $display("[%0t] %s: AGE_LIMIT %0d at %0s rate, 8 atomics answered, %0d reads over %0d openings", $time, test_name,
               age_limit, dfi.rate ? "low" : "high", reads, openings);
    end
  endtask

  // Sweep AGE_LIMIT through the values around tRCD at each rate
  task automatic check_short_age_limits();
    power_on();
    configure();
    $display("[%0t] %s: short age limits at high rate", $time, test_name);
    for (int limit = 0; limit <= 12; limit++) begin
      check_short_age_limit(limit, 15'h5000 + 15'(2 * limit));
    end
    change_rate(1'b1);
    $display("[%0t] %s: short age limits at low rate", $time, test_name);
    for (int limit = 0; limit <= 8; limit++) begin
      check_short_age_limit(limit, 15'h5100 + 15'(2 * limit));
    end
    write_register(REG_AGE_LIMIT, 32'd128);
    check_all(1'b1);
  endtask

  // Every PRE, and every PREA of an open bank, in the DFI log comes tRAS or more after the bank's ACT. A PRE that a
  // REFPB of its bank follows is a refresh PRE, and at least one must be among them.
  task automatic check_row_active_time(input int tras);
    longint opened[2][16];
    bit open[2][16];
    bit refresh_pending[2][16];
    int checked;
    int refresh_closes;
    int early;
    longint shortest;
    checked = 0;
    refresh_closes = 0;
    early = 0;
    shortest = 1000000;
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        open[channel][bank] = 1'b0;
        refresh_pending[channel][bank] = 1'b0;
      end
    end
    foreach (dfi.log[index]) begin
      int channel;
      int bank;
      longint cycle;
      channel = dfi.log[index].channel;
      bank = int'(dfi.log[index].bank);
      cycle = dfi.log[index].cycle;
      case (dfi.log[index].kind)
        dfi.LOG_ACT: begin
          open[channel][bank] = 1'b1;
          opened[channel][bank] = cycle;
          refresh_pending[channel][bank] = 1'b0;
        end
        dfi.LOG_PRE, dfi.LOG_PREA: begin
          for (int other = 0; other < 16; other++) begin
            if (open[channel][other] && (other == bank || dfi.log[index].kind == dfi.LOG_PREA)) begin
              checked++;
              if (cycle - opened[channel][other] < shortest) begin
                shortest = cycle - opened[channel][other];
              end
              if (cycle - opened[channel][other] < longint'(tras)) begin
                early++;
                if (early <= 8) begin
                  fail($sformatf("pc%0d cycle %0d: PRE to bank %0d %0d cycles after its ACT, tRAS is %0d", channel, cycle, other,
                                 cycle - opened[channel][other], tras));
                end
              end
              open[channel][other] = 1'b0;
              refresh_pending[channel][other] = dfi.log[index].kind == dfi.LOG_PRE;
            end
          end
        end
        dfi.LOG_REFPB: begin
          refresh_closes += int'(refresh_pending[channel][bank]);
          refresh_pending[channel][bank] = 1'b0;
        end
        default: begin
        end
      endcase
    end
    if (early > 8) begin
      fail($sformatf("%0d precharges came before tRAS", early));
    end
    if (checked == 0 || refresh_closes == 0) begin
      fail($sformatf("only %0d precharges of open banks, %0d of them for refresh, so tRAS was not checked", checked,
                     refresh_closes));
    end
    $display("[%0t] %s: %0d precharges of open banks checked, %0d for refresh, shortest %0d cycles after ACT (tRAS %0d)",
             $time, test_name, checked, refresh_closes, shortest, tras);
  endtask

  // A long tRAS at low rate, with row changes and writes early in each row's life in four banks
  task automatic check_long_tras();
    localparam int TRAS = 52;
    localparam int TRC = 61;
    localparam int COUNT = 4000;
    localparam logic [31:0] AGE_LIMITS[2] = '{32'd128, 32'd16};
    logic [31:0] timing0;
    int start;
    power_on();
    configure();

    // Program the low-rate set at high rate, then tell the DFI model after the change
    $display("[%0t] %s: tRAS %0d and tRC %0d at low rate", $time, test_name, TRAS, TRC);
    timing0 = timing_register(1'b1, 0);
    timing0[17:12] = 6'(TRAS);
    timing0[23:18] = 6'(TRC);
    write_register(REG_TIMING_LOW, timing0);
    change_rate(1'b1);
    dfi.timing.tras = TRAS;
    dfi.timing.trc = TRC;

    // Three rows in each of two banks of each pseudo-channel, at full intake. The second half runs with a short age
    // limit, so that more rows close soon after their first writes.
    dfi.clear_log();
    foreach (AGE_LIMITS[half]) begin
      $display("[%0t] %s: %0d atomics over three rows in each of four banks, AGE_LIMIT %0d", $time, test_name, COUNT / 2,
               AGE_LIMITS[half]);
      write_register(REG_AGE_LIMIT, AGE_LIMITS[half]);
      start = accepted_count;
      for (int number = 0; number < COUNT / 2; number++) begin
        int pick;
        pick = $urandom_range(3);
        send_random(sector_index(1'(pick / 2), pick % 2 == 0 ? 4'd2 : 4'd9, 15'h0A00 + 15'($urandom_range(2)), 5'($urandom)),
                    0);
      end
      wait_accepted(start + COUNT / 2, 60000.0);
    end
    check_all(1'b1);
    check_row_active_time(TRAS);
  endtask

  // Registers after reset, their fields and the error responses
  task automatic check_registers();
    logic [11:0] mapped[];
    logic [11:0] unmapped[];
    logic [31:0] patterns[4];
    logic [31:0] data;
    logic error;
    $display("[%0t] %s: register reset values", $time, test_name);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_READY, 32'hFFFF_FFFF);
    expect_register(REG_LEVEL, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_AGE_LIMIT, 32'd128, 32'hFFFF_FFFF);
    expect_register(REG_WRITE_GROUP, 32'd12, 32'hFFFF_FFFF);
    expect_register(REG_COMPLETED, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_ACTIVATES, 32'd0, 32'hFFFF_FFFF);
    expect_register(REG_SWITCH, 32'd16, 32'hFFFF_FFFF);
    for (int number = 0; number < 4; number++) begin
      expect_register(REG_TIMING_HIGH + 12'(4 * number), timing_register(1'b0, number), 32'hFFFF_FFFF);
      expect_register(REG_TIMING_LOW + 12'(4 * number), timing_register(1'b1, number), 32'hFFFF_FFFF);
    end

    // Writable fields, on registers that the current rate does not use
    $display("[%0t] %s: register fields", $time, test_name);
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    mapped = '{REG_AGE_LIMIT, REG_WRITE_GROUP, REG_SWITCH, REG_TIMING_LOW, REG_TIMING_LOW + 12'h4, REG_TIMING_LOW + 12'h8,
               REG_TIMING_LOW + 12'hC};
    foreach (mapped[index]) begin
      logic [31:0] original;
      read_register(mapped[index], original);
      foreach (patterns[number]) begin
        write_register(mapped[index], patterns[number]);
        expect_register(mapped[index], held_value(mapped[index], patterns[number]), 32'hFFFF_FFFF);
      end
      write_register(mapped[index], original);
      expect_register(mapped[index], original, 32'hFFFF_FFFF);
    end
    for (int number = 0; number < 4; number++) begin
      write_register(REG_TIMING_HIGH + 12'(4 * number), timing_register(1'b0, number));
      expect_register(REG_TIMING_HIGH + 12'(4 * number), timing_register(1'b0, number), 32'hFFFF_FFFF);
    end
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);
    write_register(REG_CONTROL, 32'h0000_0000);
    expect_register(REG_CONTROL, 32'h0000_0000, 32'hFFFF_FFFF);

    // Writes to read-only registers change nothing
    mapped = '{REG_ID, REG_STATUS, REG_LEVEL, REG_COMPLETED, REG_ACTIVATES};
    foreach (mapped[index]) begin
      logic [31:0] original;
      logic [31:0] unused;
      read_register(mapped[index], original);
      ahb.transfer(mapped[index], 1'b1, 3'b010, ~original, unused, error);
      expect_register(mapped[index], original, 32'hFFFF_FFFF);
    end

    // ERROR for other sizes, unaligned and unmapped addresses
    $display("[%0t] %s: register error responses", $time, test_name);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb.transfer(REG_ID, 1'b0, 3'(size), 32'd0, data, error);
        if (!error) begin
          fail($sformatf("read with size %0d got OKAY", size));
        end
        ahb.transfer(REG_AGE_LIMIT, 1'b1, 3'(size), 32'd5, data, error);
        if (!error) begin
          fail($sformatf("write with size %0d got OKAY", size));
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.transfer(REG_AGE_LIMIT + 12'(offset), 1'b1, 3'b010, 32'd7, data, error);
      if (!error) begin
        fail($sformatf("unaligned write to %03h got OKAY", REG_AGE_LIMIT + 12'(offset)));
      end
      ahb.transfer(REG_ID + 12'(offset), 1'b0, 3'b010, 32'd0, data, error);
      if (!error) begin
        fail($sformatf("unaligned read from %03h got OKAY", REG_ID + 12'(offset)));
      end
    end
    expect_register(REG_AGE_LIMIT, 32'd128, 32'hFFFF_FFFF);
    unmapped = '{12'h024, 12'h03C, 12'h050, 12'h05C, 12'h070, 12'h07C, 12'h080, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb.transfer(unmapped[index], 1'b0, 3'b010, 32'd0, data, error);
      if (!error) begin
        fail($sformatf("read from unmapped %03h got OKAY", unmapped[index]));
      end
      ahb.transfer(unmapped[index], 1'b1, 3'b010, 32'hFFFF_FFFF, data, error);
      if (!error) begin
        fail($sformatf("write to unmapped %03h got OKAY", unmapped[index]));
      end
    end
    expect_register(REG_CONTROL, 32'd0, 32'hFFFF_FFFF);
  endtask

  // Every operation under assorted byte enables
  task automatic run_alu_ops();
    logic [24:0] sectors[8];
    logic [31:0] enables[8];
    power_on();
    check_registers();
    configure();
    for (int index = 0; index < 8; index++) begin
      sectors[index] = sector_index(1'(index), 4'(index * 3), 15'd40 + 15'(index / 2), 5'(index * 7));
    end
    enables = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'hFFFF_0000, 32'h0000_FFFF,
                32'h1234_5678};

    // Every opcode, including the unsupported ones
    $display("[%0t] %s: every opcode", $time, test_name);
    for (int opcode = 0; opcode < 16; opcode++) begin
      foreach (enables[index]) begin
        send(sectors[$urandom_range(7)], 4'(opcode), random_operand(), enables[index], 1'($urandom), $urandom_range(1));
      end
      send(sectors[$urandom_range(7)], 4'(opcode), random_operand(), $urandom, 1'($urandom), 0);
    end
    wait_responses(20000.0);

    // Compare-and-swap on both halves, lanes matching or not
    $display("[%0t] %s: compare-and-swap", $time, test_name);
    for (int round = 0; round < 48; round++) begin
      logic [24:0] sector;
      logic [255:0] value;
      logic [255:0] operand;
      logic half;
      logic [3:0] matching;
      logic [31:0] enable;
      sector = sectors[round % 8];
      half = 1'(round / 8);
      matching = 4'(round * 7 + 3);
      wait_accepted(accepted_count + requests.pending(), 10000.0);
      value = reference.current(sector);
      operand = random_operand();
      for (int lane = 0; lane < 4; lane++) begin
        if (matching[lane]) begin
          operand[32 * lane +: 32] = value[32 * (lane + 4 * half) +: 32];
        end
      end
      case (round % 6)
        0: enable = 32'hFFFF_FFFF;
        1: enable = half ? 32'h0000_FFFF : 32'hFFFF_0000;
        2: enable = 32'h000F_000F << (4 * (round % 4));
        3: enable = 32'h0101_0101;
        4: enable = $urandom;
        default: enable = 32'd0;
      endcase
      send(sector, OP_CAS, operand, enable, half, 0);
      if (round % 5 == 0) begin
        send(sector, OP_CAS, operand, enable, half, 0);
      end
    end
    wait_responses(20000.0);

    // Each lane of each half alone, matching and failing
    $display("[%0t] %s: compare-and-swap lane by lane", $time, test_name);
    for (int round = 0; round < 16; round++) begin
      logic [24:0] sector;
      logic [255:0] value;
      logic [255:0] operand;
      logic half;
      int lane;
      sector = sectors[round % 8];
      half = 1'(round / 8);
      lane = (round / 2) % 4;
      wait_accepted(accepted_count + requests.pending(), 10000.0);
      value = reference.current(sector);
      operand = random_operand();
      operand[32 * lane +: 32] = value[32 * (lane + 4 * half) +: 32] ^ 32'(round % 2);
      send(sector, OP_CAS, operand, 32'hF << (4 * (lane + 4 * half)), half, 0);
    end
    wait_responses(20000.0);

    // Random operations on a few sectors
    $display("[%0t] %s: mixed operations", $time, test_name);
    for (int round = 0; round < 200; round++) begin
      send(sectors[$urandom_range(7)], 4'($urandom_range(15)), random_operand(), random_byte_enable(), 1'($urandom),
           $urandom_range(3));
    end
    responses.ready_percent = 70;
    check_all(1'b1);
  endtask

  // Rate change with traffic queued and the response link stalled
  task automatic change_under_load(input logic rate, input logic [14:0] first_row);
    int starts;
    int accepted_at_start;
    int pending_at_start;

    // One row a bank, so that the batch table never stops intake
    send_traffic(300, first_row, 1, 1);
    wait_accepted(accepted_count + 100, 20000.0);
    responses.ready_percent = 0;
    fabric_cycles(100);
    starts = dfi.frequency_starts;
    fork
      change_rate(rate);
      begin
        wait (dfi.frequency_starts != starts);
        accepted_at_start = accepted_count;
        pending_at_start = requests.pending();
        wait (dfi_init_complete == 1'b0);
        wait (dfi_init_complete == 1'b1);
        $display("[%0t] %s: %0d requests taken while the PHY changed frequency", $time, test_name,
                 accepted_count - accepted_at_start);
        if (pending_at_start > 0 && accepted_count == accepted_at_start) begin
          fail("intake stopped during the rate change with the queue not full");
        end
      end
    join
    fabric_cycles(200);
    responses.ready_percent = 60;
    check_all(1'b1);
  endtask

  // Rate changes in each direction
  task automatic run_rate_change();
    power_on();
    configure();

    // High to low
    $display("[%0t] %s: high to low under load", $time, test_name);
    change_under_load(1'b1, 15'd600);

    // High-rate timing set, not in use at low rate
    for (int number = 0; number < 4; number++) begin
      write_register(REG_TIMING_HIGH + 12'(4 * number), 32'hFFFF_FFFF);
      expect_register(REG_TIMING_HIGH + 12'(4 * number), held_value(REG_TIMING_HIGH + 12'(4 * number), 32'hFFFF_FFFF),
                      32'hFFFF_FFFF);
      write_register(REG_TIMING_HIGH + 12'(4 * number), timing_register(1'b0, number));
      expect_register(REG_TIMING_HIGH + 12'(4 * number), timing_register(1'b0, number), 32'hFFFF_FFFF);
    end

    // Chained atomics at low rate
    $display("[%0t] %s: chained atomics at low rate", $time, test_name);
    for (int round = 0; round < 60; round++) begin
      send_random(sector_index(1'(round % 3 == 0), 4'd7, 15'd640, 5'(round % 2)), 0);
    end
    check_all(1'b1);

    // Low to high
    $display("[%0t] %s: low to high under load", $time, test_name);
    change_under_load(1'b0, 15'd700);
  endtask

  // Take the next reset with the request FIFO still full and a request offered
  task automatic assert_reset(input bit core, input logic [14:0] next_row, input int next_count);
    @(posedge fabric_clk);
    #0.7;
    if (core) begin
      core_rst_n = 1'b0;
      answered_at_core_reset = reference.answered;
    end else begin
      fabric_rst_n = 1'b0;
    end
    reference.reset_seen(core);
    $display("[%0t] %s: %0s reset asserted with %0d atomics outstanding", $time, test_name, core ? "core" : "fabric",
             reference.outstanding_count());

    // Offer the next requests through the reset
    requests.flush();
    send_traffic(next_count, next_row, 4, 0);
  endtask

  // Release a reset with a register write in the first cycle
  task automatic release_reset(input bit core, input logic [31:0] age_limit, input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    @(posedge fabric_clk);
    #0.3;
    if (core) begin
      core_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
    end
    ahb.transfer(REG_AGE_LIMIT, 1'b1, size, age_limit, unused, error);
    $display("[%0t] %s: %0s reset released, first-cycle write of size %0d got %0s after %0d wait states", $time, test_name,
             core ? "core" : "fabric", size, error ? "ERROR" : "OKAY", ahb.wait_states);
    if (size != 3'b010 && !error) begin
      fail($sformatf("first-cycle write of size %0d got OKAY", size));
    end

    // The slave's state machine leaves a fabric reset through the two-flop reset synchronizer, so neither an OKAY nor
    // the first cycle of an ERROR may come before the third fabric edge after the release
    if (!core && ahb.wait_states < (error ? 3 : 2)) begin
      fail($sformatf("first-cycle write after a fabric reset answered with %0s after %0d wait states",
                     error ? "ERROR" : "OKAY", ahb.wait_states));
    end
    if (!error) begin
      expect_register(REG_AGE_LIMIT, age_limit, 32'hFFFF_FFFF);
    end else begin
      expect_register(REG_AGE_LIMIT, 32'd128, 32'hFFFF_FFFF);
    end
    write_register(REG_AGE_LIMIT, 32'd128);

    // Registers return to their reset values with the core
    if (core) begin
      configure();
    end
  endtask

  // Register accesses while the core is in reset get ERROR
  task automatic access_in_reset();
    logic [31:0] data;
    logic error;
    #8.0;
    ahb.transfer(REG_AGE_LIMIT, 1'b1, 3'b010, 32'd33, data, error);
    if (!error) begin
      fail("register write during a core reset got OKAY");
    end
    ahb.transfer(REG_ID, 1'b0, 3'b010, 32'd0, data, error);
    if (!error) begin
      fail($sformatf("register read during a core reset got OKAY with %08h", data));
    end
    if (core_rst_n) begin
      fail("register accesses outlasted the core reset");
    end
  endtask

  // A register read that the core reset catches in flight ends, with ERROR if it ends after the reset
  task automatic access_across_reset();
    logic [31:0] data;
    logic error;
    realtime start;
    start = $realtime;
    ahb.transfer(REG_LEVEL, 1'b0, 3'b010, 32'd0, data, error);
    // The core may have answered just before the reset, and that answer can still end the transfer for four
    // fabric cycles
    if (reset_fall > start && $realtime > reset_fall + 4.0 * FABRIC_PERIOD && !error) begin
      fail("register read in flight at a core reset got OKAY more than four fabric cycles after the reset");
    end
    $display("[%0t] %s: register read across the core reset ended after %0.0f ns with %0s", $time, test_name,
             $realtime - start, error ? "ERROR" : "OKAY");
  endtask

  // Core reset alone
  task automatic run_reset_core();
    int starts;
    int changes;
    bit busy_seen;
    power_on();
    configure();
    change_rate(1'b1);

    // Mid-traffic at low rate
    $display("[%0t] %s: core reset in mid-traffic at low rate", $time, test_name);
    responses.ready_percent = 70;
    send_traffic(400, 15'h1000, 8, 0);
    wait_accepted(accepted_count + 150, 20000.0);
    starts = dfi.frequency_starts;
    assert_reset(1'b1, 15'h2000, 60);
    fork
      access_in_reset();
      #40.0;
    join
    release_reset(1'b1, 32'd77, 3'b010);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY | STATUS_RATE, 4000, busy_seen);
    check_all(1'b1);
    if (dfi.frequency_starts != starts || dfi.rate != 1'b1) begin
      fail("the core reset changed the rate");
    end

    // During a change to high rate, before the PHY answers
    $display("[%0t] %s: core reset while dfi_init_start is high", $time, test_name);
    changes = dfi.frequency_changes;
    send_traffic(200, 15'h3000, 8, 1);
    wait_accepted(accepted_count + 60, 20000.0);
    write_register(REG_CONTROL, 32'd0);
    wait (dfi_init_start == 1'b1);
    fork
      access_across_reset();
    join_none
    fabric_cycles(3);
    assert_reset(1'b1, 15'h4000, 40);
    #20.0;
    release_reset(1'b1, 32'd66, 3'b010);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY, 8000, busy_seen);
    core_period = high_period;
    if (dfi.frequency_changes != changes + 1 || dfi.rate != 1'b0) begin
      fail("the rate change under way at the core reset did not complete to high rate");
    end
    check_all(1'b1);

    // During a change to low rate, after dfi_init_complete fell
    $display("[%0t] %s: core reset while the core clock switches", $time, test_name);
    changes = dfi.frequency_changes;
    send_traffic(200, 15'h5000, 8, 1);
    wait_accepted(accepted_count + 60, 20000.0);
    write_register(REG_CONTROL, 32'd1);
    wait (dfi_init_start == 1'b1 && dfi_init_complete == 1'b0);
    #3.0;
    assert_reset(1'b1, 15'h6000, 40);
    #20.0;
    release_reset(1'b1, 32'd55, 3'b010);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY | STATUS_RATE, 8000, busy_seen);
    core_period = LOW_PERIOD;
    if (dfi.frequency_changes != changes + 1 || dfi.rate != 1'b1) begin
      fail("the rate change under way at the core reset did not complete to low rate");
    end
    check_all(1'b1);
    core_cycles(2000);
    if (dfi.frequency_changes != changes + 1 || dfi.rate != 1'b1) begin
      fail("another rate change followed the core reset");
    end
    check_short_core_pulses();
    check_reset_ahead_of_flag();
    check_error_after_core_reset();
    check_core_pulses_in_writes();
  endtask

  // A core reset 15 ps after a high-rate core edge whose next fabric edge is 125 to 240 ps away, which puts two fabric
  // edges before the next core edge. Each FIFO's busy level falls with the reset but its flag only at that core edge,
  // so the fabric side sees busy first and acknowledges before the core side asks, for one fabric cycle that a core
  // edge samples. The core side must wait for a fresh acknowledge.
  task automatic check_reset_ahead_of_flag();
    realtime offset;
    bit busy_seen;
    $display("[%0t] %s: core reset with two fabric edges before the next core edge", $time, test_name);
    send_traffic(200, 15'h7800, 8, 0);
    wait_accepted(accepted_count + 60, 20000.0);
    do begin
      @(posedge phy_clk_high);
      offset = fabric_edge + FABRIC_PERIOD - $realtime;
    end while (offset < 0.125 || offset > 0.24);
    #0.015;
    core_rst_n = 1'b0;
    answered_at_core_reset = reference.answered;
    reference.reset_seen(1'b1);
    $display("[%0t] %s: core reset 0.015 ns after a core edge and %0.3f ns before a fabric edge, %0d atomics outstanding",
             $time, test_name, offset - 0.015, reference.outstanding_count());
    requests.flush();
    send_traffic(40, 15'h7900, 4, 0);
    #20.0;
    release_reset(1'b1, 32'd44, 3'b010);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY, 4000, busy_seen);
    check_all(1'b1);
  endtask

  // An offset from a core edge that lies within 10 ps of one
  function automatic bit near_core_edge(input realtime offset);
    realtime phase;
    phase = offset - core_period * $floor(offset / core_period);
    return phase < 0.01 || phase > core_period - 0.01;
  endfunction

  // Core resets of 50 ps to 2 ns at random points of the core cycle, under random traffic at high rate. Each must reset
  // the core, registers included, as a long one does. No pulse starts between the link monitors' sample and the fabric
  // edge that completes a transfer, so that no transfer is seen by one side only.
  task automatic check_short_core_pulses();
    localparam int PULSES = 30;
    int edgeless;
    power_on();
    configure();
    $display("[%0t] %s: %0d short core resets under traffic", $time, test_name, PULSES);
    responses.ready_percent = 80;
    send_traffic(100, 15'h7000, 4, 0);
    edgeless = 0;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      realtime delay;
      realtime width;
      realtime phase;
      int edges;

      // Let the block take traffic again, and mark the registers
      wait_accepted(accepted_count + 40, 20000.0);
      expect_register(REG_AGE_LIMIT, 32'd128, 32'hFFFF_FFFF);
      write_register(REG_AGE_LIMIT, 32'd100);
      core_cycles($urandom_range(40));

      // Keep both ends of the pulse 10 ps from a core edge, because a reset edge on a clock edge is a race here and a
      // recovery or removal violation in silicon
      @(posedge fabric_clk);
      do begin
        delay = 0.1 + 0.75 * real'($urandom_range(1000)) / 1000.0;
        width = 0.05 + 1.95 * real'($urandom_range(1000)) / 1000.0;
        phase = $realtime + delay - dfi.high_edge;
      end while (near_core_edge(phase) || near_core_edge(phase + width));

      // Pulse core_rst_n
      #(delay);
      phase -= core_period * $floor(phase / core_period);
      edges = int'($floor((phase + width) / core_period));
      edgeless += int'(edges == 0);
      core_rst_n = 1'b0;
      answered_at_core_reset = reference.answered;
      reference.reset_seen(1'b1);
      requests.flush();
      #(width);
      core_rst_n = 1'b1;
      $display("[%0t] %s: pulse %0d of %0.3f ns, %0.3f ns into the core cycle, over %0d core edges", $time, test_name,
               pulse, width, phase, edges);

      // Send fresh rows, because every sector touched so far is undefined until it is resolved
      send_traffic(100, 15'h7000 + 15'(4 * (pulse + 1)), 4, 0);
    end
    wait_accepted(accepted_count + 40, 20000.0);
    expect_register(REG_AGE_LIMIT, 32'd128, 32'hFFFF_FFFF);
    $display("[%0t] %s: %0d of %0d pulses held no core edge", $time, test_name, edgeless, PULSES);
    check_all(1'b1);
  endtask

  // Core resets at random points of the fabric cycle, each catching a register read that waits on the core. The bridge
  // sees the reset through its two-flop synchronizer of the fabric clock, and its decision and the slave's response are
  // each registered after it, so ahb_hresp must not rise before the fourth fabric edge after the fall.
  task automatic check_error_after_core_reset();
    localparam int TRIALS = 8;
    bit busy_seen;
    power_on();
    configure();
    $display("[%0t] %s: %0d core resets during a register read", $time, test_name, TRIALS);
    for (int trial = 0; trial < TRIALS; trial++) begin
      logic [31:0] data;
      logic error;
      int waits;
      int edges;
      realtime delay;
      realtime phase;

      // Start from an idle bridge, so that the read is passed to the core by its second wait state
      fabric_cycles(16);
      waits = $urandom_range(2, 6);
      fork
        ahb.transfer(REG_ID, 1'b0, 3'b010, 32'd0, data, error);
        begin
          // Let the read wait on the core, well short of any answer
          wait (ahb.data_phase);
          repeat (waits) begin
            @(posedge fabric_clk);
          end

          // Assert the reset at least 50 ps from a fabric edge, and 10 ps from a core edge and from the port checks'
          // sample 100 ps before each fabric edge
          do begin
            delay = 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0;
            phase = $realtime + delay - dfi.high_edge;
          end while (near_core_edge(phase) || near_fabric_edge(delay + 0.1));
          #(delay);
          if (!ahb.data_phase || ahb_hreadyout) begin
            fail($sformatf("register read no longer waiting after %0d wait states", waits));
          end
          core_rst_n = 1'b0;
          answered_at_core_reset = reference.answered;
          reference.reset_seen(1'b1);

          // Count the fabric edges up to the first ERROR cycle
          edges = 0;
          do begin
            @(posedge fabric_clk);
            edges++;
            #0.9;
          end while (!ahb_hresp && edges < 40);
          if (edges < 4) begin
            fail($sformatf("ERROR for a register read waiting on the core started at fabric edge %0d after the core reset",
                           edges));
          end
        end
      join
      if (!error) begin
        fail("register read waiting on the core at a core reset got OKAY");
      end
      $display("[%0t] %s: reset %0d, %0.3f ns after a fabric edge, %0d wait states into a read, ERROR driven from fabric edge %0d",
               $time, test_name, trial, delay, waits, edges);

      // Restart the core
      #20.0;
      release_reset(1'b1, 32'(60 + trial), 3'b010);
      wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY, 4000, busy_seen);
    end
    check_all(1'b1);
  endtask

  // An offset from a fabric edge that lies within 10 ps of one
  function automatic bit near_fabric_edge(input realtime offset);
    realtime phase;
    phase = offset - FABRIC_PERIOD * $floor(offset / FABRIC_PERIOD);
    return phase < 0.01 || phase > FABRIC_PERIOD - 0.01;
  endfunction

  // Pulse core_rst_n in a register write, at an offset from the write's address-phase edge. The write must end with
  // ERROR, unless the core answered it just before the reset and it ends within four fabric cycles of the fall, and the
  // register must then read its reset value, also when the pulse holds no fabric edge. With after_read set, the write
  // follows a read at once, so that the bridge is still releasing the read when the write reaches it.
  task automatic pulse_in_write(input logic [11:0] address, input logic [31:0] value, input logic [31:0] reset_value,
                                input realtime offset, input realtime width, input bit after_read, output logic error);
    logic [31:0] unused;
    logic [31:0] data;
    realtime address_edge;
    realtime end_edge;
    realtime start;
    int edges;

    // Start on an idle bus, so that the write's address phase ends at the next fabric edge
    fabric_cycles(16);
    if (after_read) begin
      read_register(REG_ID, data);
    end
    address_edge = fabric_edge + FABRIC_PERIOD;
    fork
      begin
        ahb.transfer(address, 1'b1, 3'b010, value, unused, error);
        end_edge = fabric_edge;
      end
      begin
        // Move the pulse by 20 ps steps until both ends are 10 ps clear of every clock edge and of the port
        // checks' sample 100 ps before each fabric edge
        start = address_edge + offset;
        while (near_fabric_edge(start - address_edge) || near_fabric_edge(start + width - address_edge) ||
               near_fabric_edge(start + 0.1 - address_edge) || near_fabric_edge(start + width + 0.1 - address_edge) ||
               near_core_edge(start - dfi.high_edge) || near_core_edge(start + width - dfi.high_edge)) begin
          start += 0.02;
        end
        offset = start - address_edge;
        #(start - $realtime);
        core_rst_n = 1'b0;
        answered_at_core_reset = reference.answered;
        reference.reset_seen(1'b1);
        #(width);
        core_rst_n = 1'b1;
      end
      begin
        wait (ahb.data_phase);
        if (fabric_edge != address_edge) begin
          fail($sformatf("address phase of the write to %03h ended at %0.3f ns, not at %0.3f ns", address, fabric_edge,
                         address_edge));
        end
      end
    join
    edges = int'($floor(offset + width)) - int'($floor(offset));

    // Read the register once the core has settled
    fabric_cycles(16);
    read_register(address, data);
    $display("[%0t] %s: %0swrite of %0h to %03h, core reset at %0.3f ns from its address-phase edge for %0.3f ns over %0d fabric edges, %0s after %0.0f ns, reads %0h",
             $time, test_name, after_read ? "read, then " : "", value, address, offset, width, edges,
             error ? "ERROR" : "OKAY", end_edge - address_edge, data);
    if (!error && end_edge - start > 4.0 * FABRIC_PERIOD) begin
      fail($sformatf("write to %03h got OKAY %0.3f ns after a core reset of %0.3f ns came at %0.3f ns from its address-phase edge",
                     address, end_edge - start, width, offset));
    end
    if (data !== reset_value) begin
      fail($sformatf("register %03h reads %0h after a core reset during its write, expected its reset value %0h", address,
                     data, reset_value));
    end
  endtask

  // Core resets in register writes, in widths that hold no, one and two fabric edges. First early in writes on an idle
  // bridge, swept over three fabric cycles. Then over the whole of writes that follow a read at once, so that the early
  // pulses reach the bridge while it still releases the read.
  task automatic check_core_pulses_in_writes();
    localparam int SWEEP = 66;
    realtime widths[3] = '{0.158, 0.62, 1.37};
    bit busy_seen;
    logic error;
    int okays;
    $display("[%0t] %s: core resets during register writes", $time, test_name);
    pulse_in_write(REG_AGE_LIMIT, 32'h2FB, 32'd128, 0.1, 0.92, 1'b0, error);
    pulse_in_write(REG_AGE_LIMIT, 32'h2FB, 32'd128, 1.1, 0.92, 1'b0, error);
    pulse_in_write(REG_WRITE_GROUP, 32'd27, 32'd12, 0.6, 0.158, 1'b0, error);
    pulse_in_write(REG_WRITE_GROUP, 32'd27, 32'd12, 1.6, 0.158, 1'b0, error);
    for (int step = 0; step < 21; step++) begin
      for (int index = 0; index < 3; index++) begin
        pulse_in_write(step[0] ? REG_WRITE_GROUP : REG_AGE_LIMIT, step[0] ? 32'd27 : 32'h2FB, step[0] ? 32'd12 : 32'd128,
                       -0.85 + 0.21 * real'(step), widths[index], 1'b0, error);
      end
    end

    // Sweep a write that follows a read, from 0.85 ns before its address-phase edge to 14.75 ns after it, after a pulse
    // of 182 ps at 19 ps after that edge, which the bridge sees while it releases the read
    $display("[%0t] %s: core resets during register writes that follow a read", $time, test_name);
    pulse_in_write(REG_AGE_LIMIT, 32'h2FB, 32'd128, 0.019, 0.182, 1'b1, error);
    okays = 0;
    for (int step = 0; step < SWEEP; step++) begin
      for (int index = 0; index < 3; index++) begin
        pulse_in_write(step[0] ? REG_WRITE_GROUP : REG_AGE_LIMIT, step[0] ? 32'd27 : 32'h2FB, step[0] ? 32'd12 : 32'd128,
                       -0.85 + 0.24 * real'(step), widths[index], 1'b1, error);
        okays += int'(!error);
      end
    end
    $display("[%0t] %s: %0d of %0d writes that follow a read ended with OKAY, each before the reset or within four fabric cycles of it", $time,
             test_name, okays, 3 * SWEEP);
    wait_status(STATUS_RATE | STATUS_BUSY | STATUS_READY, STATUS_READY, 4000, busy_seen);
  endtask

  // Only what sat in the two FIFOs and their port registers may be lost
  task automatic check_losses(input int earlier);
    if (reference.dropped - earlier > 10) begin
      fail($sformatf("%0d atomics got no response after one fabric reset", reference.dropped - earlier));
    end
  endtask

  // In test mode the fabric tree carries scan_clk, so pass_out moves on scan_clk edges only. Both resets are held
  // because the core tree switches too.
  task automatic check_test_clock();
    logic [287:0] expected;
    $display("[%0t] %s: pass-through on scan_clk in test mode", $time, test_name);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_clocked = 1'b1;
    #20.0;
    test_mode = 1'b1;
    @(posedge scan_clk);
    repeat (4) begin
      @(posedge scan_clk);
      expected = pass_in;
      #0.2;
      for (int cycle = 0; cycle < 9; cycle++) begin
        if (pass_out !== expected) begin
          fail($sformatf("pass_out %072h in test mode, expected %072h from the last scan_clk edge", pass_out, expected));
        end
        @(posedge fabric_clk);
        #0.5;
      end
    end
    test_mode = 1'b0;
  endtask

  // Fabric reset alone
  task automatic run_reset_fabric();
    logic [31:0] completed;
    int dropped;
    power_on();
    configure();

    // Mid-traffic
    $display("[%0t] %s: fabric reset in mid-traffic", $time, test_name);
    responses.ready_percent = 70;
    send_traffic(400, 15'h1000, 8, 0);
    wait_accepted(accepted_count + 150, 20000.0);
    assert_reset(1'b0, 15'h2000, 60);
    #20.0;
    release_reset(1'b0, 32'd99, 3'b010);
    check_all(1'b0);
    check_losses(0);

    // With responses waiting in the old-value memory
    dropped = reference.dropped;
    $display("[%0t] %s: fabric reset with the response link stalled", $time, test_name);
    send_traffic(200, 15'h3000, 8, 0);
    wait_accepted(accepted_count + 100, 20000.0);
    responses.ready_percent = 0;
    fabric_cycles(300);
    assert_reset(1'b0, 15'h4000, 40);
    responses.ready_percent = 100;
    #20.0;
    release_reset(1'b0, 32'd88, 3'b010);
    check_all(1'b0);
    check_losses(dropped);
    read_register(REG_COMPLETED, completed);
    if (completed > 32'(reference.accepted) || completed < 32'(reference.answered)) begin
      fail($sformatf("COMPLETED reads %0d with %0d accepted and %0d answered", completed, reference.accepted,
                     reference.answered));
    end

    // Reset the idle block, then offer a byte write, which the slave refuses itself, in the first cycle after
    $display("[%0t] %s: fabric reset with a refused write after it", $time, test_name);
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    reference.reset_seen(1'b0);
    #20.0;
    release_reset(1'b0, 32'd111, 3'b000);
    check_all(1'b0);
    check_test_clock();

    // A fabric reset that outlasts the old-value memory
    run_long_fabric_reset();
  endtask

  // Finished writes leave and every bank is refreshed while a long fabric reset stops issue on old-value credits
  task automatic run_long_fabric_reset();
    timing_t timing;
    int worst;
    int written;
    int dropped;
    longint start;
    longint gap;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [24:0] rows[4];
    logic [24:0] sectors[$];
    power_on();
    configure();
    timing = reset_timing(1'b0);
    $display("[%0t] %s: fabric reset for two tREFI with 100 atomics queued for one pseudo-channel", $time, test_name);

    // Queue 25 sectors of one row in four banks of pseudo-channel 0
    rows[0] = sector_index(1'b0, 4'd4, 15'd310, 5'd0);
    rows[1] = sector_index(1'b0, 4'd12, 15'd311, 5'd0);
    rows[2] = sector_index(1'b0, 4'd5, 15'd312, 5'd0);
    rows[3] = sector_index(1'b0, 4'd13, 15'd313, 5'd0);
    hold_issue(1'b1);
    for (int column = 0; column < 25; column++) begin
      foreach (rows[index]) begin
        sectors.push_back(rows[index] | 25'(column));
        send_random(rows[index] | 25'(column), 0);
      end
    end
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    wait_queued(100);

    // Release issue and hold the fabric side in reset for two tREFI
    dropped = reference.dropped;
    start = dfi.cycle;
    hold_issue(1'b0);
    assert_reset(1'b0, 15'h5000, 0);
    restart_log(precharge_cycle, refresh_cycle);
    core_cycles(2 * timing.trefi);
    check_write_delays(sectors, start, WRITE_DELAY_LIMIT, worst, written);
    worst_refresh_gap(refresh_cycle, gap);
    $display("[%0t] %s: %0d writes at most %0d cycles after their read bursts, no bank more than %0d cycles without REFPB",
             $time, test_name, written, worst, gap);
    release_reset(1'b0, 32'd77, 3'b010);
    check_all(1'b0);
    check_losses(dropped);
  endtask

  // Full queue, batch table, in-flight table and old-value memory
  task automatic run_full();
    logic [31:0] level;
    logic [31:0] later;
    logic [31:0] completed;
    logic [31:0] completed_later;
    int most_in_flight;
    int batches[64];
    power_on();
    configure();

    // Batch table: 64 open batches, then a 65th row
    $display("[%0t] %s: 64 batches", $time, test_name);
    hold_issue(1'b1);
    for (int index = 0; index < 64; index++) begin
      send_random(sector_index(1'(index), 4'(index / 2), 15'd800 + 15'(index / 32), 5'($urandom)), 0);
    end
    for (int index = 0; index < 8; index++) begin
      send_random(sector_index(1'b0, 4'd0, 15'd900, 5'(index)), 0);
    end
    wait_accepted(64, 10000.0);
    fabric_cycles(200);
    if (req_ready) begin
      fail("req_ready high with the batch table full and the request FIFO filled");
    end
    wait_queued(64);
    hold_issue(1'b0);
    check_all(1'b1);

    // Queue: 256 atomics
    // Open all 64 batches first, so that the later atomics join them while the table is full.
    $display("[%0t] %s: 256 queued atomics", $time, test_name);
    hold_issue(1'b1);
    foreach (batches[index]) begin
      batches[index] = index;
    end
    batches.shuffle();
    foreach (batches[index]) begin
      send_random(sector_index(1'(batches[index]), 4'(batches[index] / 4), 15'd1000 + 15'((batches[index] / 2) % 2),
                  5'($urandom)), 0);
    end
    send_traffic(236, 15'd1000, 2, 0);
    fabric_cycles(1200);
    if (req_ready) begin
      fail("req_ready high with 256 atomics queued");
    end
    wait_queued(256);

    // Release issue with the response link stalled
    $display("[%0t] %s: issue with the response link stalled", $time, test_name);
    responses.ready_percent = 0;
    hold_issue(1'b0);
    most_in_flight = 0;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_LEVEL, level);
      if (int'(level[21:16]) > most_in_flight) begin
        most_in_flight = int'(level[21:16]);
      end
    end
    if (most_in_flight > 32) begin
      fail($sformatf("LEVEL shows %0d sectors in flight", most_in_flight));
    end
    read_register(REG_LEVEL, level);
    read_register(REG_COMPLETED, completed);
    fabric_cycles(400);
    read_register(REG_LEVEL, later);
    read_register(REG_COMPLETED, completed_later);
    if (level[8:0] != later[8:0] || completed != completed_later) begin
      fail($sformatf("issue went on with the response link stalled: LEVEL %08h to %08h, COMPLETED %0d to %0d", level, later,
                     completed, completed_later));
    end
    if (reference.answered != seen_responses || response_count != seen_responses) begin
      fail("responses counted twice");
    end
    $display("[%0t] %s: stalled with LEVEL %08h, COMPLETED %0d, at most %0d in flight", $time, test_name, level, completed,
             most_in_flight);
    responses.ready_percent = 80;
    check_all(1'b1);
  endtask

  // Per-bank refresh among row changes in every bank, then with no traffic
  task automatic run_refresh();
    timing_t timing;
    int interval;
    longint refresh_cycle[2];
    logic [3:0] refresh_bank[2];
    int overlapping[2][16];
    int fewest;
    longint precharge_cycle[2][16];
    longint bank_refresh_cycle[2][16];
    if ($test$plusargs("all_bank=")) begin
      run_all_bank_refreshes();
      return;
    end
    power_on();
    configure();
    timing = reset_timing(1'b0);
    interval = refresh_interval(timing);

    // Row changes in every bank
    $display("[%0t] %s: row changes in every bank", $time, test_name);
    dfi.clear_log();
    for (int number = 0; number < 600; number++) begin
      int pick;
      pick = $urandom_range(31);
      send_random(sector_index(pick[4], pick[3:0], 15'($urandom), 5'($urandom)), 0);
    end
    check_all(1'b1);

    // Every bank opens rows while other banks of its pseudo-channel refresh
    for (int channel = 0; channel < 2; channel++) begin
      refresh_cycle[channel] = -1000000;
      refresh_bank[channel] = 4'd0;
      for (int bank = 0; bank < 16; bank++) begin
        overlapping[channel][bank] = 0;
      end
    end
    foreach (dfi.log[index]) begin
      int channel;
      channel = dfi.log[index].channel;
      if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        refresh_cycle[channel] = dfi.log[index].cycle;
        refresh_bank[channel] = dfi.log[index].bank;
      end else if (dfi.log[index].kind == dfi.LOG_ACT && dfi.log[index].bank != refresh_bank[channel] &&
                   dfi.log[index].cycle < refresh_cycle[channel] + longint'(timing.trfcpb)) begin
        overlapping[channel][dfi.log[index].bank]++;
      end
    end
    fewest = 1000000;
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (overlapping[channel][bank] == 0) begin
          fail($sformatf("bank %0d of pc%0d never opened a row while another bank refreshed", bank, channel));
        end
        if (overlapping[channel][bank] < fewest) begin
          fewest = overlapping[channel][bank];
        end
      end
    end
    $display("[%0t] %s: every bank took at least %0d ACT while another bank of its pseudo-channel refreshed", $time,
             test_name, fewest);

    $display("[%0t] %s: refresh schedule with no traffic", $time, test_name);

    // Begin the log one interval after the traffic, so that no refresh that the traffic delayed is still waiting
    core_cycles(interval);
    dfi.clear_log();

    // Keep the last PRE and REFPB of each bank, because a refresh may be between the two when the log is cleared
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        precharge_cycle[channel][bank] = dfi.pre_cycle[channel][bank];
        bank_refresh_cycle[channel][bank] = dfi.refpb_cycle[channel][bank];
      end
    end
    core_cycles(28 * interval);
    check_schedule(timing, interval, precharge_cycle, bank_refresh_cycle);
    check_all(1'b1);

    // Read phases that cannot end, and refresh at twice the rate
    run_stalled_link();
    run_hot_counter();
    run_double_refresh();
    run_group_refreshes();
    run_all_bank_refreshes();
    run_late_wait_sweep();
  endtask

  // Sum the steps of a late refresh
  function automatic int late_wait(input timing_t timing);
    return 12 + (62 - timing.rl + timing.trtw) + 6 * timing.tccd_l + (timing.wl + timing.twr + 2) + (timing.trp + 1) +
           (timing.trrd + 1) + 4;
  endfunction

  // Share tREFI less its reserve among 16 REFPB
  function automatic int refresh_interval(input timing_t timing);
    int reserve;
    reserve = timing.trefi / 8;
    if (late_wait(timing) > reserve) begin
      reserve = late_wait(timing);
    end
    return (timing.trefi - reserve) / 16;
  endfunction

  // A REFPB after a PRE follows it by tRP, and every other REFPB and every PRE falls on the timer
  task automatic check_schedule(input timing_t timing, input int interval, input longint precharge_cycle[2][16],
                                input longint refresh_cycle[2][16]);
    longint last_precharge[2][16];
    bit precharged[2][16];
    longint first[2];
    longint first_precharge[2];
    longint offset;
    int timely[2];
    int after_precharge[2];
    for (int channel = 0; channel < 2; channel++) begin
      first[channel] = -1;
      first_precharge[channel] = -1;
      timely[channel] = 0;
      after_precharge[channel] = 0;
      for (int bank = 0; bank < 16; bank++) begin
        last_precharge[channel][bank] = precharge_cycle[channel][bank];
        precharged[channel][bank] = precharge_cycle[channel][bank] > refresh_cycle[channel][bank];
      end
    end
    foreach (dfi.log[index]) begin
      int channel;
      int bank;
      longint cycle;
      channel = dfi.log[index].channel;
      bank = int'(dfi.log[index].bank);
      cycle = dfi.log[index].cycle;

      // Refresh PRE on its own schedule
      if (dfi.log[index].kind == dfi.LOG_PRE) begin
        if (first_precharge[channel] < 0) begin
          first_precharge[channel] = cycle;
        end else if ((cycle - first_precharge[channel]) % longint'(interval) != 0) begin
          fail($sformatf("pc%0d PRE of bank %0d at cycle %0d, off the %0d-cycle schedule that began at %0d", channel, bank,
                         cycle, interval, first_precharge[channel]));
        end
        precharged[channel][bank] = 1'b1;
        last_precharge[channel][bank] = cycle;
      end

      // REFPB tRP after its PRE, or on the timer if the bank was closed since its last refresh
      if (dfi.log[index].kind == dfi.LOG_REFPB && precharged[channel][bank]) begin
        if (cycle - last_precharge[channel][bank] != longint'(timing.trp)) begin
          fail($sformatf("pc%0d REFPB of bank %0d at cycle %0d, %0d cycles after its PRE, not tRP (%0d)", channel, bank, cycle,
                         cycle - last_precharge[channel][bank], timing.trp));
        end
        after_precharge[channel]++;
      end else if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        if (first[channel] < 0) begin
          first[channel] = cycle;
        end else if ((cycle - first[channel]) % longint'(interval) != 0) begin
          fail($sformatf("pc%0d REFPB of closed bank %0d at cycle %0d, off the %0d-cycle schedule that began at %0d", channel,
                         bank, cycle, interval, first[channel]));
        end
        timely[channel]++;
      end
      if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        precharged[channel][bank] = 1'b0;
      end
    end
    if (timely[0] < 4 || timely[1] < 4) begin
      fail($sformatf("only %0d and %0d REFPB of closed banks with no traffic", timely[0], timely[1]));
    end else begin
      offset = (first[1] - first[0] + longint'(interval) * 64) % longint'(interval);
      if (offset != longint'(interval / 2 + 1)) begin
        fail($sformatf("pc1 refreshes %0d cycles after pc0 in each %0d-cycle interval, not half of it plus one", offset,
                       interval));
      end
    end
    $display("[%0t] %s: %0d and %0d REFPB of closed banks on the %0d-cycle schedule, %0d and %0d tRP after a PRE", $time,
             test_name, timely[0], timely[1], interval, after_precharge[0], after_precharge[1]);
  endtask

  // Every listed sector read after a cycle is written back within a limit from its read burst
  task automatic check_write_delays(input logic [24:0] sectors[$], input longint since, input int limit, output int worst,
                                    output int written);
    int delay[logic [24:0]];
    worst = -1;
    written = 0;
    foreach (dfi.history[index]) begin
      if (dfi.history[index].cycle > since && dfi.history[index].sector inside {sectors}) begin
        if (dfi.history[index].kind == dfi.LOG_RD) begin
          delay[dfi.history[index].sector] = -1;
        end else if (dfi.history[index].kind == dfi.LOG_WR) begin
          delay[dfi.history[index].sector] = dfi.history[index].delay;
        end
      end
    end
    foreach (delay[sector]) begin
      if (delay[sector] < 0) begin
        fail($sformatf("sector %07h read but not written back", sector));
      end else if (delay[sector] > limit) begin
        fail($sformatf("sector %07h written %0d cycles after its read burst, more than %0d", sector, delay[sector], limit));
      end else begin
        written++;
      end
      if (delay[sector] > worst) begin
        worst = delay[sector];
      end
    end
  endtask

  // Longest time each bank went without REFPB over the log and the cycle that ended it, counted from its last REFPB
  // before the log or from the end of tXS after the last self-refresh exit, whichever is later
  task automatic refresh_gaps(input longint refresh_cycle[2][16], output longint longest[2][16],
                              output longint ending[2][16]);
    longint gap;
    longint last[2][16];
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        last[channel][bank] = dfi.exit_cycle[channel] + longint'(dfi.timing.txs);
        if (refresh_cycle[channel][bank] > last[channel][bank]) begin
          last[channel][bank] = refresh_cycle[channel][bank];
        end
        longest[channel][bank] = 0;
        ending[channel][bank] = 0;
      end
    end
    foreach (dfi.log[index]) begin
      if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        int channel;
        int bank;
        channel = dfi.log[index].channel;
        bank = int'(dfi.log[index].bank);
        gap = dfi.log[index].cycle - last[channel][bank];
        if (gap > longest[channel][bank]) begin
          longest[channel][bank] = gap;
          ending[channel][bank] = dfi.log[index].cycle;
        end
        last[channel][bank] = dfi.log[index].cycle;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        gap = dfi.cycle - last[channel][bank];
        if (gap > longest[channel][bank]) begin
          longest[channel][bank] = gap;
          ending[channel][bank] = dfi.cycle;
        end
      end
    end
  endtask

  // Longest time any bank went without REFPB over the log
  task automatic worst_refresh_gap(input longint refresh_cycle[2][16], output longint worst);
    longint longest[2][16];
    longint ending[2][16];
    refresh_gaps(refresh_cycle, longest, ending);
    worst = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (longest[channel][bank] > worst) begin
          worst = longest[channel][bank];
        end
      end
    end
  endtask

  // REFPB lateness over a log that begins with a schedule restart at bank 0 and ends with idle intervals. The n-th REFPB
  // of a pseudo-channel belongs to the n-th timer request, so its lateness is its offset from n intervals, counted from
  // the most punctual REFPB of the log.
  task automatic worst_refresh_lateness(input int interval, output longint worst, output int channel_seen,
                                        output int bank_seen);
    longint offset[$];
    int channel_of[$];
    int bank_of[$];
    longint count[2];
    longint earliest[2];
    count = '{-1, -1};
    earliest = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF};
    foreach (dfi.log[index]) begin
      if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        int channel;
        channel = dfi.log[index].channel;
        if (count[channel] < 0) begin
          count[channel] = longint'(dfi.log[index].bank);
        end else begin
          count[channel]++;
        end
        if (count[channel] % 16 != longint'(dfi.log[index].bank)) begin
          fail($sformatf("pc%0d REFPB of bank %0d at cycle %0d out of bank order", channel, dfi.log[index].bank,
                         dfi.log[index].cycle));
        end
        offset.push_back(dfi.log[index].cycle - count[channel] * longint'(interval));
        channel_of.push_back(channel);
        bank_of.push_back(int'(dfi.log[index].bank));
        if (offset[$] < earliest[channel]) begin
          earliest[channel] = offset[$];
        end
      end
    end
    worst = 0;
    channel_seen = 0;
    bank_seen = 0;
    foreach (offset[index]) begin
      if (offset[index] - earliest[channel_of[index]] > worst) begin
        worst = offset[index] - earliest[channel_of[index]];
        channel_seen = channel_of[index];
        bank_seen = bank_of[index];
      end
    end
  endtask

  // Keep the last PRE and REFPB of every bank, then start the log
  task automatic restart_log(output longint precharge_cycle[2][16], output longint refresh_cycle[2][16]);
    dfi.clear_log();
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        precharge_cycle[channel][bank] = dfi.pre_cycle[channel][bank];
        refresh_cycle[channel][bank] = dfi.refpb_cycle[channel][bank];
      end
    end
  endtask

  // Finished writes leave and refresh keeps its schedule while issue waits for the stalled response link
  task automatic run_stalled_link();
    timing_t timing;
    int interval;
    int group;
    int reads;
    int worst;
    int written;
    longint start;
    longint gap;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [24:0] rows[4];
    logic [24:0] sectors[$];
    power_on();
    group = $urandom_range(14, 6);
    write_register(REG_WRITE_GROUP, 32'(group));
    timing = reset_timing(1'b0);
    interval = refresh_interval(timing);
    $display("[%0t] %s: response link stalled, WRITE_GROUP %0d", $time, test_name, group);

    // Open one row in two banks of each pseudo-channel
    rows[0] = sector_index(1'b0, 4'd4, 15'd300, 5'd0);
    rows[1] = sector_index(1'b0, 4'd12, 15'd301, 5'd0);
    rows[2] = sector_index(1'b1, 4'd4, 15'd302, 5'd0);
    rows[3] = sector_index(1'b1, 4'd12, 15'd303, 5'd0);
    foreach (rows[index]) begin
      send_random(rows[index], 0);
    end
    wait_responses(20000.0);

    // Stall the link and send 25 other sectors of each row back to back
    responses.ready_percent = 0;
    start = dfi.cycle;
    for (int column = 1; column <= 25; column++) begin
      foreach (rows[index]) begin
        sectors.push_back(rows[index] | 25'(column));
        send_random(rows[index] | 25'(column), 0);
      end
    end
    wait_accepted(accepted_count + requests.pending(), 10000.0);

    // Hold the stall for two tREFI, and log the second
    core_cycles(timing.trefi);
    restart_log(precharge_cycle, refresh_cycle);
    core_cycles(timing.trefi);
    reads = 0;
    foreach (dfi.history[index]) begin
      reads += int'(dfi.history[index].kind == dfi.LOG_RD && dfi.history[index].cycle > start);
    end
    $display("[%0t] %s: %0d reads with the link stalled, %0d not written back", $time, test_name, reads,
             dfi.pending_reads());
    check_write_delays(sectors, start, WRITE_DELAY_LIMIT, worst, written);
    worst_refresh_gap(refresh_cycle, gap);
    $display("[%0t] %s: %0d writes at most %0d cycles after their read bursts, no bank more than %0d cycles without REFPB",
             $time, test_name, written, worst, gap);
    check_schedule(timing, interval, precharge_cycle, refresh_cycle);
    responses.ready_percent = 100;
    check_all(1'b1);
  endtask

  // Writes of one bank leave while a stream to one sector of another bank of its pseudo-channel keeps the reads going
  task automatic run_hot_counter();
    timing_t timing;
    int worst;
    int written;
    int count;
    longint start;
    longint gap;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [24:0] sectors[$];
    logic [24:0] hot;
    logic [3:0] bank;
    int last;
    power_on();
    configure();
    timing = reset_timing(1'b0);
    count = 3 * timing.trefi / 2;

    // Bank A is refreshed two turns from now and bank B half a round later
    last = 0;
    for (int index = 1; index < 16; index++) begin
      if (dfi.refpb_cycle[0][index] > dfi.refpb_cycle[0][last]) begin
        last = index;
      end
    end
    if (dfi.refpb_cycle[0][last] < 0) begin
      last = 15;
    end
    bank = 4'(last + 2);
    hot = sector_index(1'b0, bank + 4'd8, 15'd401, 5'd9);
    $display("[%0t] %s: four sectors of bank %0d, then %0d atomics to one sector of bank %0d", $time, test_name, bank, count,
             bank + 4'd8);

    // Four sectors of bank A, then the hot sector of bank B at full intake
    start = dfi.cycle;
    restart_log(precharge_cycle, refresh_cycle);
    for (int column = 0; column < 4; column++) begin
      sectors.push_back(sector_index(1'b0, bank, 15'd400, 5'(column)));
      send_random(sectors[column], 0);
    end
    for (int number = 0; number < count; number++) begin
      send_random(hot, 0);
    end
    wait_accepted(accepted_count + requests.pending(), 3.0 * real'(count) * core_period + 1000.0);
    check_write_delays(sectors, start, WRITE_DELAY_LIMIT, worst, written);
    worst_refresh_gap(refresh_cycle, gap);
    $display("[%0t] %s: %0d writes at most %0d cycles after their read bursts, no bank more than %0d cycles without REFPB",
             $time, test_name, written, worst, gap);
    check_all(1'b1);
  endtask

  // Full intake over one row in each of the 32 banks at low rate, with tREFI halved
  task automatic run_double_refresh();
    localparam int COUNT = 12000;
    timing_t timing;
    int interval;
    int channel;
    int bank;
    longint gap;
    longint late;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [14:0] rows[32];
    logic [31:0] timing2;
    power_on();
    configure();
    timing = reset_timing(1'b1);
    timing.trefi = timing.trefi / 2;
    interval = refresh_interval(timing);
    timing2 = timing_register(1'b1, 2);
    write_register(REG_TIMING_LOW + 12'h8, {timing2[31:16], 16'(timing.trefi)});

    // Log from the schedule's restart at the self-refresh exit
    change_rate(1'b1);
    dfi.timing.trefi = timing.trefi;
    restart_log(precharge_cycle, refresh_cycle);
    $display("[%0t] %s: %0d atomics over one row of each bank, tREFI %0d", $time, test_name, COUNT, timing.trefi);

    // Random sectors of one fixed row in each bank
    foreach (rows[index]) begin
      rows[index] = 15'($urandom);
    end
    for (int number = 0; number < COUNT; number++) begin
      int pick;
      pick = $urandom_range(31);
      send_random(sector_index(pick[4], pick[3:0], rows[pick], 5'($urandom)), 0);
    end
    wait_accepted(accepted_count + requests.pending(), 3.0 * real'(COUNT) * core_period + 1000.0);
    check_all(1'b1);

    // Every REFPB within the slack of its timer, judged against the punctual ones after the traffic
    core_cycles(4 * interval);
    worst_refresh_gap(refresh_cycle, gap);
    worst_refresh_lateness(interval, late, channel, bank);
    $display("[%0t] %s: no bank went more than %0d cycles without REFPB, the latest REFPB (pc%0d bank %0d) %0d cycles late",
             $time, test_name, gap, channel, bank, late);
    if (late > longint'(timing.trefi - 16 * interval)) begin
      fail($sformatf("pc%0d REFPB of bank %0d came %0d cycles after its turn, more than the %0d cycles of tREFI left over",
                     channel, bank, late, timing.trefi - 16 * interval));
    end

    // Refresh falls on its timer with no traffic
    restart_log(precharge_cycle, refresh_cycle);
    core_cycles(28 * interval);
    check_schedule(timing, interval, precharge_cycle, refresh_cycle);
  endtask

  // Longest time each bank went without REFPB, from the end of tXS to each REFPB and on to the end of the log. Every
  // bank over tREFI is reported. A REFPB that came between tXS and the start of the log starts its bank's count.
  task automatic check_refresh_gaps(input timing_t timing, input longint refresh_cycle[2][16], output longint worst,
                                  output int misses);
    longint longest[2][16];
    longint ending[2][16];
    int worst_channel;
    int worst_bank;
    refresh_gaps(refresh_cycle, longest, ending);
    misses = 0;
    worst = 0;
    worst_channel = 0;
    worst_bank = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < 16; index++) begin
        if (longest[channel][index] > worst) begin
          worst = longest[channel][index];
          worst_channel = channel;
          worst_bank = index;
        end
        if (longest[channel][index] > longint'(timing.trefi)) begin
          misses++;
          fail($sformatf("pc%0d bank %0d went %0d cycles without REFPB at tRP %0d, tCCD_L %0d, tREFI %0d", channel, index,
                         longest[channel][index], timing.trp, timing.tccd_l, timing.trefi));
        end
      end
    end
    $display("[%0t] %s: pc%0d bank %0d has the longest time without REFPB, %0d cycles up to cycle %0d (tXS ended in cycle %0d)",
             $time, test_name, worst_channel, worst_bank, worst, ending[worst_channel][worst_bank],
             dfi.exit_cycle[worst_channel] + longint'(dfi.timing.txs));
  endtask

  // Late refreshes with tREFI halved and every completed write in bank group 3, at tCCD_L 4 and then at each other
  // value from 2 to the largest that TIMING0 holds, or at the one that +tccd_l= names. tCCD_L 4 gets 8,000 atomics and
  // 2 and 3 get 3,000. Above 4 the bank group serves an atomic in about tCCD_L cycles, so 2,000 atomics already span
  // over ten tREFI. A last run of 4,000 atomics at tCCD_L 4 raises tRP, tRRD, tWR, WL and tRTW to their largest
  // accepted values with RL equal to WL, which lengthens the wait of a late refresh to its longest.
  task automatic run_group_refreshes();
    logic [31:0] largest;
    int tccd_l;
    if ($value$plusargs("tccd_l=%d", tccd_l)) begin
      run_group_refresh(tccd_l, $test$plusargs("long_timing") ? 4000 : 8000, $test$plusargs("long_timing"));
    end else begin
      write_register(REG_TIMING_LOW, 32'hF000_0000 | timing_register(1'b1, 0));
      read_register(REG_TIMING_LOW, largest);
      $display("[%0t] %s: TIMING0 holds tCCD_L up to %0d", $time, test_name, largest[31:28]);
      run_group_refresh(4, 8000, 1'b0);
      for (int value = 2; value <= int'(largest[31:28]); value++) begin
        if (value != 4) begin
          run_group_refresh(value, (value > 4) ? 2000 : 3000, 1'b0);
        end
      end
      run_group_refresh(4, 4000, 1'b1);
    end
  endtask

  // Full intake over one row in the four banks of bank group 3 at low rate, tREFI halved. Every bank's longest time
  // without REFPB is measured over the whole run and held to tREFI, and the idle schedule after it to the interval.
  task automatic run_group_refresh(input int tccd_l, input int count, input logic long_timing);
    localparam logic [14:0] ROW = 15'h5900;
    timing_t timing;
    int interval;
    int misses;
    longint worst;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [31:0] held;
    logic [31:0] value;
    logic [3:0] bank;
    power_on();
    configure();
    timing = reset_timing(1'b1);

    // Halve tREFI and set tCCD_L in the low-rate set
    value = timing_register(1'b1, 2);
    value[15:0] = 16'(timing.trefi / 2);
    program_timing(1'b1, 2, value, held);
    value = timing_register(1'b1, 0);
    value[31:28] = 4'(tccd_l);
    if (long_timing) begin
      value[27:24] = 4'd15;
      value[11:6] = 6'd63;
    end
    program_timing(1'b1, 0, value, held);

    // Raise the write latency, write recovery and turnaround
    if (long_timing) begin
      value = timing_register(1'b1, 1);
      value[30:26] = 5'd10;
      value[25:20] = 6'd10;
      value[19:14] = 6'd63;
      value[13:10] = 4'd15;
      program_timing(1'b1, 1, value, held);
      $display("[%0t] %s: WL %0d, RL %0d, tWR %0d, tRTW %0d, tRP 63 and tRRD 15", $time, test_name, held[30:26],
               held[25:20], held[19:14], held[13:10]);
    end

    // Work out the schedule from the values read back
    timing = dfi.programmed[1'b1];
    interval = refresh_interval(timing);
    $display("[%0t] %s: late wait %0d cycles, so the refresh interval is %0d", $time, test_name, late_wait(timing),
             interval);

    // Log from the rate change, keeping each bank's REFPB since the self-refresh exit
    change_rate(1'b1);
    restart_log(precharge_cycle, refresh_cycle);
    $display("[%0t] %s: %0d atomics over row %04h of banks 3, 7, 11 and 15, tREFI %0d, tCCD_L %0d", $time, test_name,
             count, ROW, timing.trefi, timing.tccd_l);
    for (int number = 0; number < count; number++) begin
      bank = {2'($urandom_range(3)), 2'd3};
      send_random(sector_index(1'($urandom), bank, ROW, 5'($urandom)), 0);
    end
    wait_accepted(accepted_count + requests.pending(), real'(3 + timing.tccd_l) * real'(count) * core_period + 1000.0);
    check_all(1'b1);
    core_cycles(4 * interval);
    check_refresh_gaps(timing, refresh_cycle, worst, misses);
    $display("[%0t] %s: tCCD_L %0d, longest time without REFPB %0d cycles (tREFI %0d), %0d banks over", $time, test_name,
             timing.tccd_l, worst, timing.trefi, misses);

    // Hold the idle schedule to the interval. Wait a tREFI first, so that every row left open has had its refresh,
    // because with tRP 63 a refresh PRE holds the next bank's REFPB past its turn.
    core_cycles(timing.trefi);
    restart_log(precharge_cycle, refresh_cycle);
    core_cycles(28 * interval);
    check_schedule(timing, interval, precharge_cycle, refresh_cycle);
  endtask

  // Full intake over two rows of all 16 banks of both pseudo-channels, where each bank reaches its refresh with a row
  // open. The first setting has tREFI 1,170 and tRP 56, so that one refresh of an open bank takes longer than the
  // 62-cycle interval. The next two have every timing field at its largest and tREFI raised to 1,024, at low rate
  // and then at high rate. Every atomic must be answered and every bank refreshed within tREFI. The last two send
  // bank 5 and then bank 12 of each pseudo-channel, one in each half of the bank numbers, more hits than the refresh
  // limit lets it hold. +all_bank=N runs only setting N.
  localparam int FIELDS_LONG_TRP = 0;
  localparam int FIELDS_LARGEST = 1;
  localparam int FIELDS_RESET = 2;

  // Settings in order: rate (1 for low), timing fields, atomics and the crowded bank of the one-bank workloads
  localparam logic SETTING_RATE[5] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
  localparam int SETTING_FIELDS[5] = '{FIELDS_LONG_TRP, FIELDS_LARGEST, FIELDS_LARGEST, FIELDS_RESET, FIELDS_RESET};
  localparam int SETTING_COUNT[5] = '{4000, 3000, 3000, 3000, 3000};
  localparam logic [3:0] SETTING_BANK[5] = '{4'd0, 4'd0, 4'd0, 4'd5, 4'd12};

  task automatic run_all_bank_refreshes();
    int setting;
    if (!$value$plusargs("all_bank=%d", setting)) begin
      setting = -1;
    end
    for (int index = 0; index < 5; index++) begin
      if (setting < 0 || setting == index) begin
        run_all_bank_refresh(SETTING_RATE[index], SETTING_FIELDS[index], SETTING_COUNT[index], SETTING_BANK[index]);
      end
    end
  endtask

  task automatic run_all_bank_refresh(input logic rate, input int fields, input int count, input logic [3:0] crowded);
    localparam logic [14:0] ROW = 15'h5A00;
    timing_t timing;
    int interval;
    int misses;
    longint worst;
    longint precharge_cycle[2][16];
    longint refresh_cycle[2][16];
    logic [31:0] held;
    logic [31:0] value;
    power_on();
    configure();

    // Reach the set of the other rate first, because the controller takes RL and WL only in a rate change
    if (!rate) begin
      change_rate(1'b1);
    end

    // Long tRP with tREFI halved, every field at its largest, or the reset values
    if (fields == FIELDS_LARGEST) begin
      program_timing(rate, 0, 32'hFFFF_FFFF, held);
      program_timing(rate, 1, {1'b0, 5'd10, 6'd4, 6'd63, 4'd15, 4'd15, 6'd63}, held);
      program_timing(rate, 2, {7'd0, 9'd511, 16'd0}, held);
      program_timing(rate, 3, {10'd0, 6'd63, 6'd63, 10'd1023}, held);
    end else if (fields == FIELDS_LONG_TRP) begin
      value = timing_register(rate, 2);
      value[15:0] = 16'(reset_timing(rate).trefi / 2);
      program_timing(rate, 2, value, held);
      value = timing_register(rate, 0);
      value[5:0] = 6'd4;
      value[11:6] = 6'd56;
      value[17:12] = 6'd7;
      value[23:18] = 6'd63;
      program_timing(rate, 0, value, held);
    end
    timing = dfi.programmed[rate];
    interval = refresh_interval(timing);
    $display("[%0t] %s: tRP %0d, tRAS %0d, tRCD %0d, tRC %0d, tREFI %0d, late wait %0d cycles, interval %0d", $time,
             test_name, timing.trp, timing.tras, timing.trcd, timing.trc, timing.trefi, late_wait(timing), interval);

    // Log from the rate change, keeping each bank's REFPB since the self-refresh exit
    change_rate(rate);
    restart_log(precharge_cycle, refresh_cycle);
    if (fields != FIELDS_RESET) begin
      $display("[%0t] %s: %0d atomics over rows %04h and %04h of all 32 banks", $time, test_name, count, ROW, ROW + 15'd1);
      for (int number = 0; number < count; number++) begin
        int pick;
        pick = $urandom_range(31);
        send_random(sector_index(pick[4], pick[3:0], ROW + 15'($urandom_range(1)), 5'($urandom)), 0);
      end
    end else begin
      // Load one pseudo-channel at a time, so that the bank gets a hit every two cycles for over a tREFI
      $display("[%0t] %s: %0d atomics over row %04h of bank %0d, pseudo-channel 0 and then 1", $time, test_name, count,
               ROW, crowded);
      for (int number = 0; number < count; number++) begin
        send_random(sector_index(number >= count / 2, crowded, ROW, 5'($urandom)), 0);
      end
    end
    wait_accepted(accepted_count + requests.pending(), 4.0 * real'(count) * core_period + 1000.0);
    check_all(1'b1);
    core_cycles(4 * interval);
    check_refresh_gaps(timing, refresh_cycle, worst, misses);
    $display("[%0t] %s: longest time without REFPB %0d cycles (tREFI %0d), %0d banks over", $time, test_name, worst,
             timing.trefi, misses);
    if (fields == FIELDS_RESET) begin
      check_refresh_crowding(crowded);
    end
  endtask

  // Bank b is next to be asked for refresh from the request for bank b - 1, which comes before that bank's REFPB,
  // and then takes a new hit only while fewer than four of its sectors are in flight, two more picks being on their
  // way. A read is booked at most 63 cycles ahead, so every RD to b from 70 cycles after the REFPB of b - 1 to the
  // REFPB of b finds at most five other sectors of b read and not yet written.
  task automatic check_refresh_crowding(input logic [3:0] bank);
    bit in_flight[2][logic [24:0]];
    longint window[2];
    int reads;
    int most;
    window = '{-1, -1};
    reads = 0;
    most = 0;
    foreach (dfi.log[index]) begin
      int channel;
      channel = dfi.log[index].channel;
      if (dfi.log[index].kind == dfi.LOG_REFPB && dfi.log[index].bank == bank - 4'd1) begin
        window[channel] = dfi.log[index].cycle + 70;
      end else if (dfi.log[index].kind == dfi.LOG_REFPB && dfi.log[index].bank == bank) begin
        window[channel] = -1;
      end else if (dfi.log[index].bank == bank && dfi.log[index].kind == dfi.LOG_WR) begin
        in_flight[channel].delete(dfi.log[index].sector);
      end else if (dfi.log[index].bank == bank && dfi.log[index].kind == dfi.LOG_RD) begin
        if (window[channel] >= 0 && dfi.log[index].cycle >= window[channel]) begin
          reads++;
          if (in_flight[channel].num() > most) begin
            most = in_flight[channel].num();
          end
          if (in_flight[channel].num() > 5) begin
            fail($sformatf("pc%0d RD to bank %0d at cycle %0d with %0d of its sectors in flight, next in line for refresh",
                           channel, bank, dfi.log[index].cycle, in_flight[channel].num()));
          end
        end
        in_flight[channel][dfi.log[index].sector] = 1'b1;
      end
    end
    if (reads < 8) begin
      fail($sformatf("only %0d RDs to bank %0d while it was next in line for refresh", reads, bank));
    end
    $display("[%0t] %s: %0d RDs to bank %0d while it was next in line for refresh, at most %0d other sectors in flight",
             $time, test_name, reads, bank, most);
  endtask

  // Idle REFPB spacing at low rate with tREFI 1,024 to 1,039, for two timing sets whose late wait is larger than
  // tREFI/8. Sixteen tREFI in a row take the interval through every remainder, so a late wait that is off by any
  // amount moves the interval at one of them at least.
  task automatic run_late_wait_sweep();
    logic [31:0] value;
    logic [31:0] held;
    timing_t timing;
    int interval;
    int first;
    int last;
    power_on();
    configure();
    for (int set = 0; set < 2; set++) begin

      // Long fields first, then middle values with other bit patterns, each written at high rate
      if (set > 0) begin
        change_rate(1'b0);
      end
      value = timing_register(1'b1, 0);
      value[11:6] = (set == 0) ? 6'd63 : 6'd42;
      value[27:24] = (set == 0) ? 4'd15 : 4'd9;
      value[31:28] = (set == 0) ? 4'd4 : 4'd3;
      program_timing(1'b1, 0, value, held);
      value = timing_register(1'b1, 1);
      value[13:10] = (set == 0) ? 4'd15 : 4'd10;
      value[19:14] = (set == 0) ? 6'd63 : 6'd37;
      value[25:20] = (set == 0) ? 6'd10 : 6'd12;
      value[30:26] = (set == 0) ? 5'd10 : 5'd6;
      program_timing(1'b1, 1, value, held);
      value = timing_register(1'b1, 2);
      value[15:0] = 16'd1024;
      program_timing(1'b1, 2, value, held);
      change_rate(1'b1);
      timing = dfi.programmed[1'b1];
      $display("[%0t] %s: tRP %0d, tRRD %0d, tCCD_L %0d, tRTW %0d, tWR %0d, RL %0d, WL %0d, late wait %0d cycles", $time,
               test_name, timing.trp, timing.trrd, timing.tccd_l, timing.trtw, timing.twr, timing.rl, timing.wl,
               late_wait(timing));

      // Step tREFI and time the REFPBs once the new interval has taken over
      first = refresh_interval(timing);
      for (int trefi = 1024; trefi < 1040; trefi++) begin
        value[15:0] = 16'(trefi);
        program_timing(1'b1, 2, value, held);
        timing = dfi.programmed[1'b1];
        interval = refresh_interval(timing);
        core_cycles(2 * interval);
        dfi.clear_log();
        core_cycles(6 * interval + 1);
        check_refresh_spacing(interval);
      end
      last = interval;
      $display("[%0t] %s: REFPB every %0d to %0d cycles over tREFI 1024 to 1039, as the late wait gives", $time,
               test_name, first, last);
    end
  endtask

  // Every REFPB of an idle pseudo-channel comes one interval after the one before
  task automatic check_refresh_spacing(input int interval);
    longint last[2];
    int spacings[2];
    last = '{-1, -1};
    spacings = '{0, 0};
    foreach (dfi.log[index]) begin
      if (dfi.log[index].kind == dfi.LOG_REFPB) begin
        int channel;
        channel = dfi.log[index].channel;
        if (last[channel] >= 0 && dfi.log[index].cycle - last[channel] != longint'(interval)) begin
          fail($sformatf("pc%0d REFPB of bank %0d at cycle %0d, %0d cycles after the one before, not %0d (tREFI %0d)",
                         channel, dfi.log[index].bank, dfi.log[index].cycle, dfi.log[index].cycle - last[channel],
                         interval, dfi.timing.trefi));
        end
        if (last[channel] >= 0) begin
          spacings[channel]++;
        end
        last[channel] = dfi.log[index].cycle;
      end
    end
    if (spacings[0] < 4 || spacings[1] < 4) begin
      fail($sformatf("only %0d and %0d REFPB spacings at tREFI %0d", spacings[0], spacings[1], dfi.timing.trefi));
    end
  endtask

  // Find the read and write of one sector in the DFI log
  task automatic find_write_back(input logic [24:0] sector, output int read_count, output int write_count,
                                 output int delay, output realtime read_time, output realtime write_time);
    read_count = 0;
    write_count = 0;
    delay = -1;
    read_time = 0.0;
    write_time = 0.0;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].sector == sector && dfi.log[index].kind == dfi.LOG_RD) begin
        read_count++;
        read_time = dfi.log[index].time_ns;
      end
      if (dfi.log[index].sector == sector && dfi.log[index].kind == dfi.LOG_WR) begin
        write_count++;
        delay = dfi.log[index].delay;
        write_time = dfi.log[index].time_ns;
      end
    end
  endtask

  // Catch a lone atomic of pseudo-channel 0 in flight with a rate change
  task automatic write_back_in_drain(input logic [24:0] sector, input logic rate);
    logic [31:0] control;
    int changes;
    int read_count;
    int write_count;
    int delay;
    realtime read_time;
    realtime write_time;
    realtime requested;
    $display("[%0t] %s: atomic in flight at a rate change to %0s", $time, test_name, rate ? "low" : "high");
    changes = dfi.frequency_changes;
    read_register(REG_CONTROL, control);
    hold_issue(1'b1);
    send_random(sector, 0);
    wait_accepted(accepted_count + requests.pending(), 10000.0);
    wait_queued(1);
    dfi.clear_log();

    // Release issue and request the rate in the next transfer, so that the change arrives between the read and the write
    write_register(REG_CONTROL, {control[31:2], 1'b0, control[0]});
    write_register(REG_CONTROL, {control[31:2], 1'b0, rate});
    requested = $realtime;
    finish_rate_change(rate, changes);
    wait_responses(20000.0);
    wait_idle();

    find_write_back(sector, read_count, write_count, delay, read_time, write_time);
    if (read_count != 1 || write_count != 1) begin
      fail($sformatf("sector %07h read %0d and written %0d times across the rate change", sector, read_count, write_count));
    end else begin
      $display("[%0t] %s: sector %07h written %0d cycles after its read burst, %0.2f ns after the rate request", $time,
               test_name, sector, delay, write_time - requested);
      if (read_time > requested || write_time < requested) begin
        fail($sformatf("sector %07h not in flight at the rate request (read %0.2f ns, write %0.2f ns, request %0.2f ns)", sector,
                       read_time, write_time, requested));
      end else if (delay > 9 || delay < 0) begin
        fail($sformatf("write of sector %07h left %0d cycles after its read burst during the drain", sector, delay));
      end
    end
  endtask

  // An entry holds one atomic when no other atomic to its sector was accepted before its write and still unanswered
  // at its read, or when the sector has had as many writes as accepted atomics, because no entry is empty
  function automatic bit lone_atomic(input logic [24:0] sector, input realtime read_time, input realtime write_time);
    int candidates;
    int accepted;
    int written;
    candidates = 0;
    accepted = 0;
    written = 0;
    foreach (arrival_sector[index]) begin
      if (arrival_sector[index] == sector && arrival_time[index] < write_time) begin
        accepted++;
        if (!(answer_times.exists(arrival_tag[index]) && answer_times[arrival_tag[index]] < read_time)) begin
          candidates++;
        end
      end
    end
    foreach (dfi.history[index]) begin
      if (dfi.history[index].kind == dfi.LOG_WR && dfi.history[index].sector == sector &&
          dfi.history[index].time_ns <= write_time) begin
        written++;
      end
    end
    return candidates == 1 || written == accepted;
  endfunction

  // A write due in cycle c may wait for another write in c, a column command to its bank group within tCCD_L, a read
  // within tRTW, or a merge SRAM access in the cycle of its burst read. The accesses of chained atomics are known only
  // as the span of their entry.
  function automatic bit write_held(input int own, input longint c, input int offset, input int read_latency);
    longint burst;
    foreach (drain_write_cycle[index]) begin
      if (index != own) begin
        if (drain_write_cycle[index] == c) begin
          return 1'b1;
        end
        if (drain_write_group[index] == drain_write_group[own] && drain_write_cycle[index] < c &&
            drain_write_cycle[index] > c - longint'(dfi.timing.tccd_l)) begin
          return 1'b1;
        end
        if (!drain_write_lone[index] && drain_write_burst[index] <= c + offset &&
            drain_write_cycle[index] - 2 >= c + offset) begin
          return 1'b1;
        end
      end
    end
    foreach (drain_read_cycle[index]) begin
      burst = drain_read_cycle[index] + longint'(read_latency);
      if (drain_read_cycle[index] + longint'(dfi.timing.trtw) > c) begin
        return 1'b1;
      end
      if (burst != drain_write_burst[own] && burst + 3 == c + offset) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // First cycle from r + 5 in which nothing held the write, or -1
  function automatic longint first_free_cycle(input int own, input int offset, input int read_latency);
    for (longint c = drain_write_burst[own] + 5; c < drain_write_cycle[own]; c++) begin
      if (!write_held(own, c, offset, read_latency)) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Time the lone atomics that a self-refresh entry's drain finds in flight. The burst read may take any one cycle
  // before WL, so every write at one WL must allow the same offset from its command.
  task automatic check_drain(input int channel);
    int read_latency;
    int write_latency;
    longint first;
    int written;
    int timed;
    string delays;
    logic [7:0] allowed;
    read_latency = dfi.read_latency[channel];
    write_latency = dfi.write_latency[channel];
    if (!burst_offsets.exists(write_latency)) begin
      burst_offsets[write_latency] = 8'((1 << write_latency) - 1);
    end
    first = drain_request_cycle - 256;
    drain_read_cycle.delete();
    drain_read_group.delete();
    drain_write_cycle.delete();
    drain_write_burst.delete();
    drain_write_group.delete();
    drain_write_lone.delete();

    // Collect the channel's column commands from 256 cycles before the request up to the SRE
    foreach (dfi.history[index]) begin
      if (dfi.history[index].channel == channel && dfi.history[index].cycle >= first) begin
        if (dfi.history[index].kind == dfi.LOG_RD) begin
          drain_read_cycle.push_back(dfi.history[index].cycle);
          drain_read_group.push_back(dfi.history[index].bank[1:0]);
        end
        if (dfi.history[index].kind == dfi.LOG_WR && dfi.history[index].delay >= 0) begin
          longint burst;
          bit lone;
          burst = dfi.history[index].cycle - longint'(dfi.history[index].delay);
          lone = 1'b0;
          foreach (dfi.history[other]) begin
            if (dfi.history[other].kind == dfi.LOG_RD && dfi.history[other].channel == channel &&
                dfi.history[other].sector == dfi.history[index].sector &&
                dfi.history[other].cycle == burst - longint'(read_latency)) begin
              lone = lone_atomic(dfi.history[index].sector, dfi.history[other].time_ns, dfi.history[index].time_ns);
            end
          end
          drain_write_cycle.push_back(dfi.history[index].cycle);
          drain_write_burst.push_back(burst);
          drain_write_group.push_back(dfi.history[index].bank[1:0]);
          drain_write_lone.push_back(lone);
        end
      end
    end

    // Expect each lone atomic done after the request at r + 5
    written = 0;
    timed = 0;
    delays = "";
    foreach (drain_write_cycle[own]) begin
      if (drain_write_cycle[own] > drain_request_cycle) begin
        written++;
      end
      if (drain_write_lone[own] && drain_write_burst[own] + 4 > drain_request_cycle) begin
        timed++;
        delays = {delays, $sformatf(" %0d", drain_write_cycle[own] - drain_write_burst[own])};
        if (drain_write_cycle[own] < drain_write_burst[own] + 5) begin
          fail($sformatf("pc%0d cycle %0d: write in the drain %0d cycles after its read burst, before its result",
                         channel, drain_write_cycle[own], drain_write_cycle[own] - drain_write_burst[own]));
          continue;
        end
        allowed = '0;
        for (int offset = 0; offset < write_latency; offset++) begin
          allowed[offset] = first_free_cycle(own, offset, read_latency) < 0;
        end
        if ((allowed & burst_offsets[write_latency]) == '0) begin
          int offset;
          offset = 0;
          while (!burst_offsets[write_latency][offset]) begin
            offset++;
          end
          fail($sformatf("pc%0d cycle %0d: lone atomic written %0d cycles after its read burst in the drain, not held in cycle %0d",
                         channel, drain_write_cycle[own], drain_write_cycle[own] - drain_write_burst[own],
                         first_free_cycle(own, offset, read_latency)));
        end else begin
          burst_offsets[write_latency] &= allowed;
        end
      end
    end
    $display("[%0t] %s: drain on pc%0d, %0d writes after the rate request, %0d lone atomics timed (cycles from read burst:%s)",
             $time, test_name, channel, written, timed, delays == "" ? " none" : delays);
  endtask

  // Send 24 atomics over the given number of banks of one pseudo-channel and then one to bank 8 of the other, so that
  // the lone atomic is done while the first pseudo-channel drains or writes. The first pseudo-channel has its own DFI
  // buses and merge SRAM, so its writes are no contention.
  task automatic lone_beside_writes(input logic channel, input logic [14:0] row, input int banks, input int gap);
    logic [24:0] sector;
    int read_count;
    int write_count;
    int delay;
    int other_writes;
    realtime read_time;
    realtime write_time;
    dfi.clear_log();
    for (int index = 0; index < 24; index++) begin
      send_random(sector_index(!channel, 4'(index % banks), row, 5'(index)), 0);
    end
    sector = sector_index(channel, 4'd8, row, 5'(gap));
    send_random(sector, gap);
    wait_responses(20000.0);
    wait_idle();

    // Count the other pseudo-channel's writes between the lone atomic's read and write
    find_write_back(sector, read_count, write_count, delay, read_time, write_time);
    other_writes = 0;
    foreach (dfi.log[index]) begin
      if (dfi.log[index].kind == dfi.LOG_WR && dfi.log[index].channel == int'(!channel) &&
          dfi.log[index].time_ns > read_time && dfi.log[index].time_ns < write_time) begin
        other_writes++;
      end
    end
    $display("[%0t] %s: pc%0d sector %07h sent %0d fabric cycles after 24 atomics to pc%0d banks 0 to %0d, written %0d cycles after its read burst, %0d pc%0d writes between",
             $time, test_name, channel, sector, gap, !channel, banks - 1, delay, other_writes, !channel);
    if (read_count != 1 || write_count != 1) begin
      fail($sformatf("sector %07h read %0d and written %0d times beside pc%0d traffic", sector, read_count, write_count,
                     !channel));
    end else if (delay > 9 || delay < 0) begin
      fail($sformatf("write of sector %07h left %0d cycles after its read burst, beside %0d pc%0d writes", sector, delay,
                     other_writes, !channel));
    end
  endtask

  // The two fixed latencies
  task automatic run_latency();
    localparam int CHAIN = 16;
    logic [24:0] sector;
    int read_count;
    int write_count;
    int delay;
    realtime first_answer;
    realtime last_answer;
    realtime read_time;
    realtime write_time;
    logic [15:0] first_tag;
    power_on();
    configure();

    // Read burst to write command with no other traffic
    $display("[%0t] %s: isolated atomics", $time, test_name);
    for (int round = 0; round < 8; round++) begin
      sector = sector_index(1'(round), 4'(round * 3 + 1), 15'd2000 + 15'(round), 5'(round * 5));
      dfi.clear_log();
      send_random(sector, 0);
      wait_responses(20000.0);
      wait_idle();
      write_count = 0;
      foreach (dfi.log[index]) begin
        if (dfi.log[index].kind == dfi.LOG_WR && dfi.log[index].sector == sector) begin
          write_count++;
          if (dfi.log[index].delay > 9 || dfi.log[index].delay < 0) begin
            fail($sformatf("write of sector %07h left %0d cycles after its read burst", sector, dfi.log[index].delay));
          end
          $display("[%0t] %s: sector %07h written %0d cycles after its read burst", $time, test_name, sector,
                   dfi.log[index].delay);
        end
      end
      if (write_count != 1) begin
        fail($sformatf("sector %07h written %0d times", sector, write_count));
      end
    end

    // The other pseudo-channel's write phase is no contention
    $display("[%0t] %s: lone atomics beside the other pseudo-channel's writes", $time, test_name);
    for (int round = 0; round < 16; round++) begin
      lone_beside_writes(round >= 12, 15'h4000 + 15'(round), 1 << (round % 5), round % 12);
    end

    // Chained atomics take the forwarded result
    for (int round = 0; round < 3; round++) begin
      $display("[%0t] %s: %0d chained atomics", $time, test_name, CHAIN);
      sector = sector_index(1'(round), 4'd11, 15'd2100, 5'(round + 20));
      hold_issue(1'b1);
      first_tag = next_tag;
      for (int index = 0; index < CHAIN; index++) begin
        send(sector, round == 2 ? OP_CAS : 4'($urandom_range(8)), random_operand(), random_byte_enable(), 1'($urandom), 0);
      end
      wait_accepted(accepted_count + requests.pending(), 10000.0);
      wait_queued(CHAIN);
      dfi.clear_log();
      hold_issue(1'b0);
      wait_responses(20000.0);
      wait_idle();
      read_count = 0;
      write_count = 0;
      delay = 0;
      foreach (dfi.log[index]) begin
        if (dfi.log[index].sector == sector && dfi.log[index].kind == dfi.LOG_RD) begin
          read_count++;
        end
        if (dfi.log[index].sector == sector && dfi.log[index].kind == dfi.LOG_WR) begin
          write_count++;
          delay = dfi.log[index].delay;
        end
      end
      if (read_count != 1 || write_count != 1) begin
        fail($sformatf("chain of %0d made %0d reads and %0d writes", CHAIN, read_count, write_count));
      end
      if (delay > 9 + 2 * (CHAIN - 1)) begin
        fail($sformatf("chain of %0d written %0d cycles after its read burst", CHAIN, delay));
      end
      first_answer = answer_times[first_tag];
      last_answer = answer_times[first_tag + 16'(CHAIN - 1)];
      if (last_answer - first_answer > real'(2 * (CHAIN - 1)) * core_period + 6.0) begin
        fail($sformatf("chain of %0d answered over %0.1f ns, slower than one atomic every two core cycles", CHAIN,
                       last_answer - first_answer));
      end
      $display("[%0t] %s: chain written %0d cycles after its read burst, answered over %0.1f ns", $time, test_name, delay,
               last_answer - first_answer);
    end

    // Time the write-back in the drain of each rate change and at low rate
    write_back_in_drain(sector_index(1'b0, 4'd5, 15'd2200, 5'd7), 1'b1);
    sector = sector_index(1'b0, 4'd9, 15'd2210, 5'd3);
    dfi.clear_log();
    send_random(sector, 0);
    wait_responses(20000.0);
    wait_idle();
    find_write_back(sector, read_count, write_count, delay, read_time, write_time);
    if (write_count != 1) begin
      fail($sformatf("sector %07h written %0d times", sector, write_count));
    end else if (delay > 9 || delay < 0) begin
      fail($sformatf("write of sector %07h left %0d cycles after its read burst at low rate", sector, delay));
    end
    $display("[%0t] %s: sector %07h written %0d cycles after its read burst at low rate", $time, test_name, sector, delay);
    for (int round = 0; round < 4; round++) begin
      lone_beside_writes(1'(round), 15'h4010 + 15'(round), 1 << round, round * 3);
    end
    write_back_in_drain(sector_index(1'b0, 4'd6, 15'd2220, 5'd12), 1'b0);
    check_all(1'b1);
    run_latency_ranges();
  endtask

  // Bring one TIMING1 setting into force through the other rate and use it
  task automatic use_latencies(input logic rate, input int wl, input int rl, input int trtw, input logic [14:0] row);
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] expected;
    int read_count;
    int write_count;
    int delay;
    realtime read_time;
    realtime write_time;
    value = timing_register(rate, 1);
    value[30:26] = 5'(wl);
    value[25:20] = 6'(rl);
    value[13:10] = 4'(trtw);
    expected = held_value(rate ? REG_TIMING_LOW + 12'h4 : REG_TIMING_HIGH + 12'h4, value);

    // Write and read back
    program_timing(rate, 1, value, held);
    $display("[%0t] %s: TIMING1_%0s written with WL %0d, RL %0d, tRTW %0d, holds WL %0d, RL %0d, tRTW %0d", $time, test_name,
             rate ? "LOW" : "HIGH", wl, rl, trtw, held[30:26], held[25:20], held[13:10]);
    if (held !== expected) begin
      fail($sformatf("TIMING1_%0s reads %08h after a write of %08h, expected %08h", rate ? "LOW" : "HIGH", held, value,
                     expected));
    end

    // Change rate, so that mode register 2 takes the set
    change_rate(rate);
    for (int channel = 0; channel < 2; channel++) begin
      if (dfi.write_latency[channel] != int'(held[30:26]) || dfi.read_latency[channel] != int'(held[25:20])) begin
        fail($sformatf("pc%0d runs with WL %0d and RL %0d, TIMING1 holds %0d and %0d", channel, dfi.write_latency[channel],
                       dfi.read_latency[channel], held[30:26], held[25:20]));
      end
    end

    // Isolated atomics to new sectors, each read once and written once
    for (int round = 0; round < 4; round++) begin
      logic [24:0] sector;
      sector = sector_index(1'(round), 4'(round * 5 + 2), row, 5'(round * 7 + 1));
      dfi.clear_log();
      send_random(sector, 0);
      wait_responses(20000.0);
      wait_idle();
      find_write_back(sector, read_count, write_count, delay, read_time, write_time);
      if (read_count != 1 || write_count != 1) begin
        fail($sformatf("sector %07h read %0d and written %0d times at WL %0d and RL %0d", sector, read_count, write_count,
                       held[30:26], held[25:20]));
      end
    end

    // Full intake over two rows of every bank, so that reads and writes turn the bus around
    $display("[%0t] %s: traffic at WL %0d and RL %0d", $time, test_name, held[30:26], held[25:20]);
    send_traffic(300, row + 15'd1, 2, 0);
    check_all(1'b1);
  endtask

  // Latencies outside the served ranges, after a fresh power-on
  task automatic run_latency_ranges();
    $display("[%0t] %s: latencies outside the served ranges", $time, test_name);
    answered_at_core_reset = reference.answered;
    power_on();
    core_period = high_period;
    configure();
    use_latencies(1'b1, 12, 8, 7, 15'd2300);
    use_latencies(1'b0, 1, 10, 8, 15'd2310);
    use_latencies(1'b1, 4, 63, 8, 15'd2320);
    use_latencies(1'b0, 0, 61, 2, 15'd2330);
    use_latencies(1'b1, 8, 30, 9, 15'd2340);
    use_latencies(1'b0, 4, 16, 3, 15'd2350);
  endtask

  // Run selection
  event start;

  // Watchdog, longer for the runs that sweep settings or repeat resets
  initial begin
    realtime limit;
    @(start);
    limit = (test_name inside {"row_conflict", "reset_core"}) ? 150000.0 : (test_name == "refresh") ? 400000.0 :
            (test_name inside {"workload", "workload_low"}) ? 90000.0 : 40000.0;
    #(limit);
    fail($sformatf("watchdog expired at %0.0f ns", limit));
    finish();
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("[%0t] test %s", $time, test_name);
    #0.05;
    if (!(test_name inside {"workload", "workload_low", "hot_sector", "hot_row", "row_conflict", "alu_ops", "rate_change",
                            "reset_core", "reset_fabric", "full", "latency", "refresh"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
    ->start;
  end

  // Give each run its own process, because one process holding them all makes a C++ function too large to compile quickly
  initial begin
    @(start);
    if (test_name == "workload") begin
      run_workload(1'b0);
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "workload_low") begin
      run_workload(1'b1);
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "hot_sector") begin
      run_hot_sector();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "hot_row") begin
      run_hot_row();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "row_conflict") begin
      run_row_conflict();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "alu_ops") begin
      run_alu_ops();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "rate_change") begin
      run_rate_change();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "full") begin
      run_full();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "latency") begin
      run_latency();
      finish();
    end
  end

  initial begin
    @(start);
    if (test_name == "refresh") begin
      run_refresh();
      finish();
    end
  end

endmodule

