// Matutum-AMO channel slice

module matutum_amo #(
    parameter int LANES = 8
) (
    // Clocks, resets and test
    input  logic        phy_clk_high,
    input  logic        phy_clk_low,
    input  logic        fabric_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        fabric_rst_n,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    // Request link
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [63:0]  req_header,
    input  logic [255:0] req_operand,
    input  logic [31:0]  req_byte_enable,

    // Response link
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [255:0] rsp_data,
    output logic [15:0]  rsp_tag,
    output logic [1:0]   rsp_status,

    // Configuration, AHB-Lite
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // DFI, pseudo-channel 0
    output logic [39:0]  dfi_pc0_row,
    output logic [31:0]  dfi_pc0_col,
    output logic         dfi_pc0_cke,
    output logic [255:0] dfi_pc0_wrdata,
    output logic         dfi_pc0_wrdata_en,
    output logic [31:0]  dfi_pc0_wrdata_mask,
    input  logic [255:0] dfi_pc0_rddata,
    input  logic         dfi_pc0_rddata_valid,

    // DFI, pseudo-channel 1
    output logic [39:0]  dfi_pc1_row,
    output logic [31:0]  dfi_pc1_col,
    output logic         dfi_pc1_cke,
    output logic [255:0] dfi_pc1_wrdata,
    output logic         dfi_pc1_wrdata_en,
    output logic [31:0]  dfi_pc1_wrdata_mask,
    input  logic [255:0] dfi_pc1_rddata,
    input  logic         dfi_pc1_rddata_valid,

    // DFI, shared
    output logic       dfi_init_start,
    input  logic       dfi_init_complete,
    output logic [4:0] dfi_frequency,

    // Neighbour read-return bus
    input  logic [287:0] pass_in,
    output logic [287:0] pass_out
);

    localparam int ALU_LATENCY = (LANES == 8) ? 2 : 3;
    localparam int SIDE_WIDTH = 23;

    // Per-bank refresh times, 160 ns and 8 ns at each rate
    localparam logic [7:0] TRFCPB_HIGH = 8'd128;
    localparam logic [7:0] TRFCPB_LOW = 8'd96;
    localparam logic [3:0] TRREFD_HIGH = 4'd7;
    localparam logic [3:0] TRREFD_LOW = 4'd5;

    // Cycle parity, readiness and ALU results, used throughout
    logic                  odd;
    logic                  controller_ready;
    logic                  alu_result_valid;
    logic [255:0]          alu_out_new;
    logic [255:0]          alu_out_old;
    logic [1:0]            alu_out_status;
    logic [SIDE_WIDTH-1:0] alu_out_side;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Clocks
    logic clock_core;
    logic select_low;
    logic high_enabled;
    logic low_enabled;
    logic power_on_n;

    // Power-on is both resets asserted together. Only then do the clock mux,
    // the rate and the DRAM power state return to their reset values.
    assign power_on_n = core_rst_n || fabric_rst_n;

    amo_clock_mux clock_mux (
        .clock_high(phy_clk_high),
        .clock_low(phy_clk_low),
        .scan_clock(scan_clk),
        .test_mode(test_mode),
        .power_on_reset_n(power_on_n),
        .select_low(select_low),
        .high_enabled(high_enabled),
        .low_enabled(low_enabled),
        .clock_core(clock_core)
    );

    // Fabric clock, replaced by the scan clock in test mode
    logic fabric_clock;

    amo_clock_select fabric_clock_select (
        .clock(fabric_clk),
        .scan_clock(scan_clk),
        .test_mode(test_mode),
        .clock_out(fabric_clock)
    );

    // Resets
    logic core_reset_n;
    logic power_on_reset_n;
    logic fabric_reset_n;

    amo_reset_sync core_reset_sync (
        .clock(clock_core),
        .reset_in_n(core_rst_n),
        .test_mode(test_mode),
        .reset_out_n(core_reset_n)
    );

    amo_reset_sync power_on_reset_sync (
        .clock(clock_core),
        .reset_in_n(power_on_n),
        .test_mode(test_mode),
        .reset_out_n(power_on_reset_n)
    );

    amo_reset_sync fabric_reset_sync (
        .clock(fabric_clock),
        .reset_in_n(fabric_rst_n),
        .test_mode(test_mode),
        .reset_out_n(fabric_reset_n)
    );

    // Pass-through
    amo_pass_through pass_through (
        .clock(fabric_clock),
        .pass_in(pass_in),
        .pass_out(pass_out)
    );

    // Request and response links
    logic         pop_valid;
    logic         pop_ready;
    logic [351:0] pop_data;
    logic [351:0] pop_following;
    logic         pop_advance;
    logic         response_push_valid;
    logic         response_push_ready;
    logic [273:0] response_push_data;
    logic [273:0] response_pop_data;

    amo_request_fifo request_fifo (
        .fabric_clock(fabric_clock),
        .fabric_reset_n(fabric_rst_n),
        .core_clock(clock_core),
        .core_reset_n(core_rst_n),
        .test_mode(test_mode),
        .core_ready(controller_ready),
        .push_valid(req_valid),
        .push_ready(req_ready),
        .push_data({req_byte_enable, req_operand, req_header}),
        .pop_valid(pop_valid),
        .pop_ready(pop_ready),
        .pop_data(pop_data),
        .pop_following(pop_following),
        .pop_advance(pop_advance)
    );

    amo_response_fifo response_fifo (
        .core_clock(clock_core),
        .core_reset_n(core_rst_n),
        .fabric_clock(fabric_clock),
        .fabric_reset_n(fabric_rst_n),
        .test_mode(test_mode),
        .push_valid(response_push_valid),
        .push_ready(response_push_ready),
        .push_data(response_push_data),
        .pop_valid(rsp_valid),
        .pop_ready(rsp_ready),
        .pop_data(response_pop_data)
    );

    assign rsp_data = response_pop_data[255:0];
    assign rsp_tag = response_pop_data[271:256];
    assign rsp_status = response_pop_data[273:272];

    // Configuration port
    logic        request_valid;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] request_write_data;
    logic        request_done;
    logic        request_error;
    logic [31:0] request_read_data;
    logic        core_in_reset;
    logic        register_valid;
    logic        register_write;
    logic [11:0] register_address;
    logic [31:0] register_write_data;
    logic        register_done;
    logic [31:0] register_read_data;
    logic        register_error;

    amo_ahb_slave ahb_slave (
        .clock(fabric_clock),
        .reset_n(fabric_reset_n),
        .fabric_reset_n(fabric_rst_n),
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
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .request_done(request_done),
        .request_error(request_error),
        .request_read_data(request_read_data),
        .core_in_reset(core_in_reset)
    );

    amo_register_bridge register_bridge (
        .fabric_clock(fabric_clock),
        .fabric_reset_n(fabric_rst_n),
        .core_clock(clock_core),
        .core_reset_n(core_rst_n),
        .test_mode(test_mode),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .request_done(request_done),
        .request_error(request_error),
        .request_read_data(request_read_data),
        .core_in_reset(core_in_reset),
        .register_valid(register_valid),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error)
    );

    // Registers
    logic        requested_rate;
    logic        hold;
    logic [9:0]  age_limit;
    logic [4:0]  write_group;
    logic [7:0]  switch_stable;
    logic [31:0] timing0;
    logic [30:0] timing1;
    logic [24:0] timing2;
    logic [21:0] timing3;
    logic        current_rate;
    logic        rate_busy;
    logic        self_refresh;
    logic [8:0]  queued;
    logic [5:0]  inflight_used;
    logic        idle;
    logic [1:0]  activate;

    amo_registers registers (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .power_on_reset_n(power_on_reset_n),
        .register_valid(register_valid),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .register_error(register_error),
        .current_rate(current_rate),
        .busy(rate_busy),
        .idle(idle),
        .ready(controller_ready),
        .self_refresh(self_refresh),
        .queued(queued),
        .inflight(inflight_used),
        .completed(alu_result_valid),
        .activated(activate),
        .requested_rate(requested_rate),
        .hold(hold),
        .age_limit(age_limit),
        .write_group(write_group),
        .switch_stable(switch_stable),
        .timing0(timing0),
        .timing1(timing1),
        .timing2(timing2),
        .timing3(timing3)
    );

    // Timing fields of the current rate
    logic [5:0]  trcd;
    logic [5:0]  trp;
    logic [5:0]  tras;
    logic [5:0]  trc;
    logic [3:0]  trrd;
    logic [3:0]  tccd_l;
    logic [5:0]  tfaw;
    logic [3:0]  twtr;
    logic [3:0]  trtw;
    logic [5:0]  twr;
    logic [5:0]  rl;
    logic [4:0]  wl;
    logic [15:0] trefi;
    logic [8:0]  trfc;
    logic [9:0]  txs;
    logic [5:0]  tmrd;
    logic [5:0]  tcksre;

    assign trcd = timing0[5:0];
    assign trp = timing0[11:6];
    assign tras = timing0[17:12];
    assign trc = timing0[23:18];
    assign trrd = timing0[27:24];
    assign tccd_l = timing0[31:28];
    assign tfaw = timing1[5:0];
    assign twtr = timing1[9:6];
    assign trtw = timing1[13:10];
    assign twr = timing1[19:14];
    assign rl = timing1[25:20];
    assign wl = timing1[30:26];
    assign trefi = timing2[15:0];
    assign trfc = timing2[24:16];
    assign txs = timing3[9:0];
    assign tmrd = timing3[15:10];
    assign tcksre = timing3[21:16];

    // Refresh schedule figures
    // They change only with the timing registers, so each step of the
    // arithmetic is registered, and a new timing value takes effect three
    // cycles after its write or after the rate changes. The late wait adds
    // tRRD for an ACT just ahead of the REFPB and four cycles of guard on the
    // fixed steps, which are counted by hand.
    logic [7:0]  trfcpb;
    logic [3:0]  trrefd;
    logic [9:0]  late_wait;
    logic [15:0] refresh_reserve;
    logic [11:0] refresh_interval;
    logic [15:0] refresh_slack;
    logic [15:0] late_margin;
    logic [11:0] late_lead;

    assign trfcpb = current_rate ? TRFCPB_LOW : TRFCPB_HIGH;
    assign trrefd = current_rate ? TRREFD_LOW : TRREFD_HIGH;

    // Sum the late wait
    always_ff @(posedge clock_core) begin
        late_wait <= 10'd82 + {6'd0, trtw} + {5'd0, tccd_l, 1'b0} + {4'd0, tccd_l, 2'b0} + {5'd0, wl} + {4'd0, twr} + {4'd0, trp} + {6'd0, trrd} - {4'd0, rl};
    end

    // Give 16 REFPB tREFI less the larger of tREFI/8 and the late wait
    assign refresh_reserve = ({3'd0, trefi[15:3]} > {6'd0, late_wait}) ? {3'd0, trefi[15:3]} : {6'd0, late_wait};

    always_ff @(posedge clock_core) begin
        refresh_interval <= 12'((trefi - refresh_reserve) >> 4);
    end

    // Wait before a refresh is called late
    assign refresh_slack = trefi - {refresh_interval, 4'd0};
    assign late_margin = refresh_slack - {6'd0, late_wait};

    always_ff @(posedge clock_core) begin
        late_lead <= (late_margin > 16'd4095) ? 12'd4095 : late_margin[11:0];
    end

    // Rate change and power states
    logic        issue_enable;
    logic        drain_all;
    logic        refresh_enable;
    logic        refresh_send;
    logic        traffic_idle;
    logic [1:0]  refresh_pending;
    logic [1:0]  refresh_late;
    logic [1:0]  channel_quiet;
    logic [1:0]  dfi_cke;
    logic        sequencer_precharge;
    logic        sequencer_self_refresh;
    logic        sequencer_refresh;
    logic        sequencer_mode;
    logic [11:0] mode_value;

    amo_rate_control rate_control (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .power_on_reset_n(power_on_reset_n),
        .odd(odd),
        .trp(trp),
        .trfc(trfc),
        .txs(txs),
        .tmrd(tmrd),
        .tcksre(tcksre),
        .rl(rl),
        .wl(wl),
        .switch_stable(switch_stable),
        .requested_rate(requested_rate),
        .traffic_idle(traffic_idle),
        .refresh_pending(refresh_pending),
        .channel_quiet(channel_quiet),
        .dfi_init_complete(dfi_init_complete),
        .dfi_init_start(dfi_init_start),
        .dfi_frequency(dfi_frequency),
        .select_low(select_low),
        .high_enabled(high_enabled),
        .low_enabled(low_enabled),
        .dfi_cke(dfi_cke),
        .precharge_all_request(sequencer_precharge),
        .self_refresh_request(sequencer_self_refresh),
        .refresh_request(sequencer_refresh),
        .mode_request(sequencer_mode),
        .mode_value(mode_value),
        .current_rate(current_rate),
        .busy(rate_busy),
        .ready(controller_ready),
        .issue_enable(issue_enable),
        .drain_all(drain_all),
        .refresh_enable(refresh_enable),
        .refresh_send(refresh_send),
        .self_refresh(self_refresh)
    );

    assign dfi_pc0_cke = dfi_cke[0];
    assign dfi_pc1_cke = dfi_cke[1];

    // Queue memories, written in even cycles and read in odd ones
    logic         queue_write;
    logic [7:0]   queue_address;
    logic [255:0] queue_operand;
    logic [63:0]  queue_header;
    logic [31:0]  queue_byte_enable;
    logic         operand_read;
    logic [7:0]   operand_address;
    logic [255:0] operand_data;
    logic [31:0]  byte_enable_data;
    logic         pick_fire;
    logic [7:0]   pick_entry;
    logic [63:0]  header_data;
    logic         link_write;
    logic [7:0]   link_address;
    logic [12:0]  link_data;
    logic         link_read;
    logic [7:0]   link_read_address;
    logic [31:0]  link_read_data;

    amo_sram_256x128 sram_operand0 (
        .clock(clock_core),
        .enable(queue_write || operand_read),
        .write(queue_write),
        .address(odd ? operand_address : queue_address),
        .write_data(queue_operand[127:0]),
        .read_data(operand_data[127:0])
    );

    amo_sram_256x128 sram_operand1 (
        .clock(clock_core),
        .enable(queue_write || operand_read),
        .write(queue_write),
        .address(odd ? operand_address : queue_address),
        .write_data(queue_operand[255:128]),
        .read_data(operand_data[255:128])
    );

    amo_sram_256x32 sram_byte_enable (
        .clock(clock_core),
        .enable(queue_write || operand_read),
        .write(queue_write),
        .address(odd ? operand_address : queue_address),
        .write_data(queue_byte_enable),
        .read_data(byte_enable_data)
    );

    amo_sram_256x64 sram_header (
        .clock(clock_core),
        .enable(queue_write || pick_fire),
        .write(queue_write),
        .address(odd ? pick_entry : queue_address),
        .write_data(queue_header),
        .read_data(header_data)
    );

    amo_sram_256x32 sram_row_link (
        .clock(clock_core),
        .enable(link_write || link_read),
        .write(link_write),
        .address(odd ? link_read_address : link_address),
        .write_data({19'd0, link_data}),
        .read_data(link_read_data)
    );

    // Free list
    logic       entry_available;
    logic [7:0] free_entry;
    logic       allocate_entry;

    amo_free_list free_list (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .allocate(allocate_entry),
        .release_valid(operand_read),
        .release_entry(operand_address),
        .available(entry_available),
        .free_entry(free_entry),
        .used_count(queued)
    );

    // Intake
    logic [19:0] lookup_key;
    logic [19:0] lookup_following_key;
    logic        lookup_head_load;
    logic        lookup_hit;
    logic [5:0]  lookup_index;
    logic [5:0]  free_batch;
    logic        batch_space;
    logic        insert_valid;
    logic        insert_hit;
    logic [5:0]  insert_index;
    logic [5:0]  insert_free;
    logic [19:0] insert_key;
    logic [7:0]  insert_entry;
    logic [4:0]  insert_column;
    logic        insert_row_open;
    logic [4:0]  query_bank;
    logic        query_open;
    logic [14:0] query_row;

    amo_intake intake (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .enable(controller_ready),
        .pop_valid(pop_valid),
        .pop_ready(pop_ready),
        .pop_data(pop_data),
        .pop_following(pop_following),
        .pop_advance(pop_advance),
        .entry_available(entry_available),
        .free_entry(free_entry),
        .allocate(allocate_entry),
        .lookup_key(lookup_key),
        .lookup_following_key(lookup_following_key),
        .lookup_head_load(lookup_head_load),
        .lookup_hit(lookup_hit),
        .lookup_index(lookup_index),
        .free_batch(free_batch),
        .batch_space(batch_space),
        .insert_valid(insert_valid),
        .insert_hit(insert_hit),
        .insert_index(insert_index),
        .insert_free(insert_free),
        .insert_key(insert_key),
        .insert_entry(insert_entry),
        .insert_column(insert_column),
        .insert_row_open(insert_row_open),
        .query_bank(query_bank),
        .query_open(query_open),
        .query_row(query_row),
        .queue_write(queue_write),
        .queue_address(queue_address),
        .queue_operand(queue_operand),
        .queue_header(queue_header),
        .queue_byte_enable(queue_byte_enable)
    );

    // Batch table
    logic             pick_launch;
    logic             pick_hold;
    logic [1:0]       channel_allowed;
    logic [1:0]       pick_channel;
    logic [31:0]      bank_hit_ready;
    logic [31:0]      bank_row_ready;
    logic [31:0]      activate_ready;
    logic [31:0]      close_ready;
    logic [24:0]      pick_sector;
    logic [1:0]       pick_demand;
    logic [1:0]       pick_backlog;
    logic [1:0]       pick_pending_channel;
    logic [31:0]      pick_pending_bank;
    logic [1:0]       row_request;
    logic [1:0][3:0]  row_bank;
    logic [1:0][14:0] row_row;
    logic [1:0][5:0]  row_batch;
    logic [1:0][3:0]  activate_bank;
    logic [1:0][14:0] activate_row;
    logic [1:0][5:0]  activate_batch;
    logic [1:0]       precharge;
    logic [1:0][3:0]  precharge_bank;
    logic [1:0]       precharge_all;
    logic [31:0]      bank_waiting;
    logic [31:0]      bank_has_hit;

    amo_batch_table batch_table (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .lookup_key(lookup_key),
        .lookup_following_key(lookup_following_key),
        .lookup_head_load(lookup_head_load),
        .lookup_hit(lookup_hit),
        .lookup_index(lookup_index),
        .free_index(free_batch),
        .space(batch_space),
        .insert_valid(insert_valid),
        .insert_hit(insert_hit),
        .insert_index(insert_index),
        .insert_free(insert_free),
        .insert_key(insert_key),
        .insert_entry(insert_entry),
        .insert_column(insert_column),
        .insert_row_open(insert_row_open),
        .link_write(link_write),
        .link_address(link_address),
        .link_data(link_data),
        .pick_launch(pick_launch),
        .pick_hold(pick_hold),
        .bank_hit_ready(bank_hit_ready),
        .channel_allowed(channel_allowed),
        .pick_channel(pick_channel),
        .pick_fire(pick_fire),
        .pick_entry(pick_entry),
        .pick_sector(pick_sector),
        .link_read(link_read),
        .link_read_address(link_read_address),
        .link_read_data(link_read_data[12:0]),
        .pick_demand(pick_demand),
        .pick_backlog(pick_backlog),
        .pick_pending_channel(pick_pending_channel),
        .pick_pending_bank(pick_pending_bank),
        .bank_row_ready(bank_row_ready),
        .row_request(row_request),
        .row_bank(row_bank),
        .row_row(row_row),
        .row_batch(row_batch),
        .activate(activate),
        .activate_batch(activate_batch),
        .activate_bank(activate_bank),
        .precharge(precharge),
        .precharge_bank(precharge_bank),
        .precharge_all(precharge_all),
        .bank_waiting(bank_waiting),
        .bank_has_hit(bank_has_hit)
    );

    // Bank state
    logic [1:0]      write_depart;
    logic [1:0][3:0] write_depart_bank;
    logic            pin_take;
    logic [4:0]      pin_take_bank;
    logic            pin_drop;
    logic [4:0]      pin_drop_bank;
    logic [31:0]     bank_open;
    logic [31:0]     bank_idle;
    logic [31:0]     bank_closable;
    logic [31:0]     refresh_hold;
    logic [1:0]      refresh;
    logic [1:0][3:0] refresh_bank;
    logic [1:0][3:0] close_bank;
    logic [1:0][3:0] refresh_next;

    amo_bank_state bank_state (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .trcd(trcd),
        .trp(trp),
        .tras(tras),
        .trc(trc),
        .twr(twr),
        .trfcpb(trfcpb),
        .wl(wl),
        .age_limit(age_limit),
        .issue_enable(issue_enable && !hold),
        .activate(activate),
        .activate_bank(activate_bank),
        .activate_row(activate_row),
        .precharge(precharge),
        .precharge_bank(precharge_bank),
        .precharge_all(precharge_all),
        .refresh_hold(refresh_hold),
        .refresh(refresh),
        .refresh_bank(refresh_bank),
        .refresh_next(refresh_next),
        .write_depart(write_depart),
        .write_bank(write_depart_bank),
        .pin_take(pin_take),
        .pin_take_bank(pin_take_bank),
        .pin_drop(pin_drop),
        .pin_drop_bank(pin_drop_bank),
        .bank_waiting(bank_waiting),
        .bank_has_hit(bank_has_hit),
        .query_bank(query_bank),
        .query_open(query_open),
        .query_row(query_row),
        .bank_hit_ready(bank_hit_ready),
        .bank_row_ready(bank_row_ready),
        .activate_ready(activate_ready),
        .close_ready(close_ready),
        .bank_open(bank_open),
        .bank_idle(bank_idle),
        .bank_closable(bank_closable),
        .channel_quiet(channel_quiet)
    );

    // In-flight table
    logic              compare_enable;
    logic [24:0]       compare_sector;
    logic              match_any;
    logic [4:0]        match_index;
    logic              match_open;
    logic [6:0]        match_result_wait;
    logic [5:0]        inflight_free;
    logic [4:0]        free_flight;
    logic              allocate_flight;
    logic [24:0]       allocate_sector;
    logic              chain;
    logic              book;
    logic [4:0]        book_index;
    logic [6:0]        book_result_wait;
    logic              merge_valid;
    logic [4:0]        merge_index;
    logic [31:0]       merge_byte_enable;
    logic [1:0]        write_schedule;
    logic [1:0][4:0]   write_index;
    logic [1:0][31:0]  write_ready;
    logic [1:0]        channel_busy;
    logic [31:0][3:0]  entry_bank;
    logic [31:0][4:0]  entry_column;
    logic [31:0]       generation;
    logic [31:0][31:0] entry_mask;

    amo_inflight_table inflight_table (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .compare_enable(compare_enable),
        .compare_sector(compare_sector),
        .match_any(match_any),
        .match_index(match_index),
        .match_open(match_open),
        .match_result_wait(match_result_wait),
        .free_count(inflight_free),
        .free_index(free_flight),
        .allocate(allocate_flight),
        .allocate_sector(allocate_sector),
        .chain(chain),
        .book(book),
        .book_index(book_index),
        .book_result_wait(book_result_wait),
        .merge_valid(merge_valid),
        .merge_index(merge_index),
        .merge_byte_enable(merge_byte_enable),
        .result_valid(alu_result_valid),
        .result_index(alu_out_side[4:0]),
        .write_schedule(write_schedule),
        .write_index(write_index),
        .write_ready(write_ready),
        .channel_busy(channel_busy),
        .entry_bank(entry_bank),
        .entry_column(entry_column),
        .generation(generation),
        .entry_mask(entry_mask),
        .used_count(inflight_used)
    );

    // Scheduler
    logic                  operand_load;
    logic                  chain_read;
    logic                  chain_read_channel;
    logic [5:0]            chain_read_address;
    logic                  chain_load;
    logic                  alu_valid;
    logic [3:0]            alu_opcode;
    logic                  alu_half;
    logic                  alu_forward;
    logic                  alu_use_read;
    logic                  alu_read_channel;
    logic [SIDE_WIDTH-1:0] alu_side;
    logic [255:0]          alu_old;
    logic [255:0]          alu_operand;
    logic [31:0]           alu_byte_enable;
    logic [1:0]            read_command;
    logic [1:0][3:0]       read_bank;
    logic [1:0][4:0]       read_column;
    logic [1:0]            write_command;
    logic [1:0][3:0]       write_bank;
    logic [1:0][4:0]       write_column;
    logic [1:0]            burst_read;
    logic [1:0][5:0]       burst_address;
    logic [1:0][31:0]      burst_mask;
    logic                  scheduler_idle;
    logic                  old_value_space;

    amo_scheduler #(
        .ALU_LATENCY(ALU_LATENCY)
    ) scheduler (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .power_on_reset_n(power_on_reset_n),
        .odd(odd),
        .rl(rl),
        .wl(wl),
        .twtr(twtr),
        .trtw(trtw),
        .tccd_l(tccd_l),
        .write_group(write_group),
        .issue_enable(issue_enable && !hold),
        .drain_all(drain_all),
        .old_value_space(old_value_space),
        .refresh_late(refresh_late),
        .refresh_bank(close_bank),
        .pick_launch(pick_launch),
        .pick_hold(pick_hold),
        .channel_allowed(channel_allowed),
        .pick_channel(pick_channel),
        .pick_fire(pick_fire),
        .pick_entry(pick_entry),
        .pick_sector(pick_sector),
        .pick_demand(pick_demand),
        .pick_backlog(pick_backlog),
        .pick_pending_channel(pick_pending_channel),
        .pin_take(pin_take),
        .pin_take_bank(pin_take_bank),
        .pin_drop(pin_drop),
        .pin_drop_bank(pin_drop_bank),
        .header_opcode(header_data[35:32]),
        .header_half(header_data[4]),
        .header_tag(header_data[63:48]),
        .compare_enable(compare_enable),
        .compare_sector(compare_sector),
        .match_any(match_any),
        .match_index(match_index),
        .match_open(match_open),
        .match_result_wait(match_result_wait),
        .inflight_free(inflight_free),
        .free_index(free_flight),
        .allocate(allocate_flight),
        .allocate_sector(allocate_sector),
        .chain(chain),
        .book(book),
        .book_index(book_index),
        .book_result_wait(book_result_wait),
        .write_ready(write_ready),
        .channel_busy(channel_busy),
        .entry_bank(entry_bank),
        .entry_column(entry_column),
        .generation(generation),
        .entry_mask(entry_mask),
        .write_schedule(write_schedule),
        .write_index(write_index),
        .operand_read(operand_read),
        .operand_address(operand_address),
        .operand_load(operand_load),
        .chain_read(chain_read),
        .chain_read_channel(chain_read_channel),
        .chain_read_address(chain_read_address),
        .chain_load(chain_load),
        .alu_valid(alu_valid),
        .alu_opcode(alu_opcode),
        .alu_half(alu_half),
        .alu_forward(alu_forward),
        .alu_use_read(alu_use_read),
        .alu_read_channel(alu_read_channel),
        .alu_side(alu_side),
        .alu_byte_enable(alu_byte_enable),
        .merge_valid(merge_valid),
        .merge_index(merge_index),
        .merge_byte_enable(merge_byte_enable),
        .read_command(read_command),
        .read_bank(read_bank),
        .read_column(read_column),
        .write_command(write_command),
        .write_bank(write_bank),
        .write_column(write_column),
        .burst_read(burst_read),
        .burst_address(burst_address),
        .burst_mask(burst_mask),
        .idle(scheduler_idle)
    );

    assign traffic_idle = scheduler_idle && inflight_used == '0;
    assign idle = traffic_idle && queued == '0;

    // DRAM command buses
    logic [1:0][39:0] dfi_row;
    logic [1:0][31:0] dfi_col;

    amo_dram_command dram_command0 (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .trrd(trrd),
        .tfaw(tfaw),
        .trfc(trfc),
        .trrefd(trrefd),
        .refresh_enable(refresh_enable),
        .refresh_send(refresh_send),
        .row_enable(issue_enable),
        .refresh_interval(refresh_interval),
        .refresh_start(refresh_interval - 12'd1),
        .late_lead(late_lead),
        .row_request(row_request[0]),
        .row_bank(row_bank[0]),
        .row_row(row_row[0]),
        .row_batch(row_batch[0]),
        .activate_ready(activate_ready[15:0]),
        .close_ready(close_ready[15:0] & ~pick_pending_bank[15:0]),
        .bank_open(bank_open[15:0]),
        .bank_idle(bank_idle[15:0]),
        .bank_closable(bank_closable[15:0] & ~pick_pending_bank[15:0]),
        .read_command(read_command[0]),
        .read_bank(read_bank[0]),
        .read_column(read_column[0]),
        .write_command(write_command[0]),
        .write_bank(write_bank[0]),
        .write_column(write_column[0]),
        .precharge_all_request(sequencer_precharge),
        .self_refresh_request(sequencer_self_refresh),
        .refresh_request(sequencer_refresh),
        .mode_request(sequencer_mode),
        .mode_value(mode_value),
        .refresh_pending(refresh_pending[0]),
        .refresh_late(refresh_late[0]),
        .refresh_hold(refresh_hold[15:0]),
        .refresh(refresh[0]),
        .refresh_bank(refresh_bank[0]),
        .close_bank(close_bank[0]),
        .refresh_next(refresh_next[0]),
        .activate(activate[0]),
        .activate_bank(activate_bank[0]),
        .activate_row(activate_row[0]),
        .activate_batch(activate_batch[0]),
        .precharge(precharge[0]),
        .precharge_bank(precharge_bank[0]),
        .precharge_all(precharge_all[0]),
        .write_depart(write_depart[0]),
        .write_depart_bank(write_depart_bank[0]),
        .dfi_row(dfi_row[0]),
        .dfi_col(dfi_col[0])
    );

    amo_dram_command dram_command1 (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .trrd(trrd),
        .tfaw(tfaw),
        .trfc(trfc),
        .trrefd(trrefd),
        .refresh_enable(refresh_enable),
        .refresh_send(refresh_send),
        .row_enable(issue_enable),
        .refresh_interval(refresh_interval),
        .refresh_start({1'b0, refresh_interval[11:1]}),
        .late_lead(late_lead),
        .row_request(row_request[1]),
        .row_bank(row_bank[1]),
        .row_row(row_row[1]),
        .row_batch(row_batch[1]),
        .activate_ready(activate_ready[31:16]),
        .close_ready(close_ready[31:16] & ~pick_pending_bank[31:16]),
        .bank_open(bank_open[31:16]),
        .bank_idle(bank_idle[31:16]),
        .bank_closable(bank_closable[31:16] & ~pick_pending_bank[31:16]),
        .read_command(read_command[1]),
        .read_bank(read_bank[1]),
        .read_column(read_column[1]),
        .write_command(write_command[1]),
        .write_bank(write_bank[1]),
        .write_column(write_column[1]),
        .precharge_all_request(sequencer_precharge),
        .self_refresh_request(sequencer_self_refresh),
        .refresh_request(sequencer_refresh),
        .mode_request(sequencer_mode),
        .mode_value(mode_value),
        .refresh_pending(refresh_pending[1]),
        .refresh_late(refresh_late[1]),
        .refresh_hold(refresh_hold[31:16]),
        .refresh(refresh[1]),
        .refresh_bank(refresh_bank[1]),
        .close_bank(close_bank[1]),
        .refresh_next(refresh_next[1]),
        .activate(activate[1]),
        .activate_bank(activate_bank[1]),
        .activate_row(activate_row[1]),
        .activate_batch(activate_batch[1]),
        .precharge(precharge[1]),
        .precharge_bank(precharge_bank[1]),
        .precharge_all(precharge_all[1]),
        .write_depart(write_depart[1]),
        .write_depart_bank(write_depart_bank[1]),
        .dfi_row(dfi_row[1]),
        .dfi_col(dfi_col[1])
    );

    assign dfi_pc0_row = dfi_row[0];
    assign dfi_pc1_row = dfi_row[1];
    assign dfi_pc0_col = dfi_col[0];
    assign dfi_pc1_col = dfi_col[1];

    // Read return and ALU
    logic [255:0] chain_data;

    amo_read_return read_return (
        .clock(clock_core),
        .test_mode(test_mode),
        .dfi_pc0_rddata(dfi_pc0_rddata),
        .dfi_pc0_rddata_valid(dfi_pc0_rddata_valid),
        .dfi_pc1_rddata(dfi_pc1_rddata),
        .dfi_pc1_rddata_valid(dfi_pc1_rddata_valid),
        .operand_load(operand_load),
        .operand_data(operand_data),
        .byte_enable_data(byte_enable_data),
        .use_read(alu_use_read),
        .read_channel(alu_read_channel),
        .chain_data(chain_data),
        .alu_old(alu_old),
        .alu_operand(alu_operand),
        .alu_byte_enable(alu_byte_enable)
    );

    amo_alu #(
        .LANES(LANES),
        .SIDE_WIDTH(SIDE_WIDTH)
    ) alu (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .in_valid(alu_valid),
        .in_opcode(alu_opcode),
        .in_half(alu_half),
        .in_forward(alu_forward),
        .in_old(alu_old),
        .in_operand(alu_operand),
        .in_byte_enable(alu_byte_enable),
        .in_side(alu_side),
        .out_valid(alu_result_valid),
        .out_new(alu_out_new),
        .out_old(alu_out_old),
        .out_status(alu_out_status),
        .out_side(alu_out_side)
    );

    // Merge buffers and write data
    amo_merge_buffer merge_buffer (
        .clock(clock_core),
        .power_on_reset_n(power_on_reset_n),
        .test_mode(test_mode),
        .result_valid(alu_result_valid),
        .result_channel(alu_out_side[6]),
        .result_address(alu_out_side[5:0]),
        .result_data(alu_out_new),
        .chain_read(chain_read),
        .chain_read_channel(chain_read_channel),
        .chain_read_address(chain_read_address),
        .chain_load(chain_load),
        .chain_data(chain_data),
        .burst_read(burst_read),
        .burst_address(burst_address),
        .burst_mask(burst_mask),
        .dfi_pc0_wrdata(dfi_pc0_wrdata),
        .dfi_pc0_wrdata_en(dfi_pc0_wrdata_en),
        .dfi_pc0_wrdata_mask(dfi_pc0_wrdata_mask),
        .dfi_pc1_wrdata(dfi_pc1_wrdata),
        .dfi_pc1_wrdata_en(dfi_pc1_wrdata_en),
        .dfi_pc1_wrdata_mask(dfi_pc1_wrdata_mask)
    );

    // Responses
    amo_response #(
        .ALU_LATENCY(ALU_LATENCY)
    ) response (
        .clock(clock_core),
        .reset_n(core_reset_n),
        .odd(odd),
        .reserve(pick_fire),
        .space(old_value_space),
        .result_valid(alu_result_valid),
        .result_old(alu_out_old),
        .result_status(alu_out_status),
        .result_tag(alu_out_side[22:7]),
        .push_valid(response_push_valid),
        .push_ready(response_push_ready),
        .push_data(response_push_data)
    );

endmodule
