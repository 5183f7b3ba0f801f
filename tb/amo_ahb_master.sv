// AHB-Lite configuration master

module amo_ahb_master (
  input logic clock,
  input logic fabric_rst_n,
  output logic ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0] ahb_htrans,
  output logic ahb_hwrite,
  output logic [2:0] ahb_hsize,
  output logic [2:0] ahb_hburst,
  output logic [3:0] ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input logic ahb_hreadyout,
  input logic ahb_hresp,
  input logic [31:0] ahb_hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors = 0;
  bit trace = 1'b0;
  int timeout_cycles = 20000;
  int transfers = 0;
  int wait_states = 0;
  bit busy = 1'b0;
  bit data_phase = 1'b0;
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;
  event sample_point;
  bit request_pending = 1'b0;
  logic [11:0] request_address = 12'd0;
  logic request_write = 1'b0;
  logic [2:0] request_size = 3'd0;
  logic [31:0] request_data = 32'd0;
  logic [31:0] result_data = 32'd0;
  logic result_error = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] BENCH ERROR ahb: %s", $time, message);
  endfunction

  // Sample just before each edge
  initial begin
    forever begin
      @(posedge clock);
      #0.9;
      ->sample_point;
    end
  end

  // Slave response rules
  initial begin
    forever begin
      @(sample_point);
      if (fabric_rst_n) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          fail("hreadyout or hresp unknown");
        end
        if (previous_response && !previous_ready && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response without its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !(previous_response && !previous_ready)) begin
          fail("ERROR response without its first cycle");
        end
        if (!data_phase && !(ahb_hreadyout && !ahb_hresp)) begin
          fail("wait state or ERROR with no transfer in its data phase");
        end
        previous_ready = ahb_hreadyout;
        previous_response = ahb_hresp;
      end else begin
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("hreadyout low or hresp high during fabric reset");
        end
        previous_ready = 1'b1;
        previous_response = 1'b0;
      end
    end
  end

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'($urandom);
    ahb_htrans = IDLE;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  initial begin
    trace = $test$plusargs("trace");
    drive_idle();
    ahb_hwdata = $urandom;
  end

  // Queue one transfer and wait for its end
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
    while (busy) begin
      @(posedge clock);
      #0.1;
    end
    busy = 1'b1;
    request_address = address;
    request_write = write;
    request_size = size;
    request_data = write_data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = result_data;
    error = result_error;
    busy = 1'b0;
  endtask

  // Run each transfer, its address phase driven as soon as it is queued
  initial begin
    int cycles;
    forever begin
      wait (request_pending);
      ahb_hsel = 1'b1;
      ahb_haddr = request_address;
      ahb_htrans = NONSEQ;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      ahb_hburst = $urandom_range(1) ? 3'b000 : 3'b001;
      ahb_hprot = 4'($urandom);

      // Address phase ends on an edge with hready high
      cycles = 0;
      do begin
        @(sample_point);
        cycles++;
      end while (!ahb_hreadyout && cycles < timeout_cycles);
      @(posedge clock);
      #0.1;

      // Data phase
      data_phase = 1'b1;
      drive_idle();
      ahb_hwdata = request_write ? request_data : $urandom;
      cycles = 0;
      forever begin
        @(sample_point);
        if (ahb_hreadyout) begin
          break;
        end
        cycles++;
        if (cycles >= timeout_cycles) begin
          fail($sformatf("transfer to %03h stalled for %0d cycles", request_address, cycles));
          break;
        end
      end
      result_data = ahb_hrdata;
      result_error = ahb_hresp;
      wait_states = cycles;
      transfers++;
      if (trace) begin
        $display("[%0t] trace ahb %0s %03h size %0d data %08h %0s after %0d wait states", $time, request_write ? "write" : "read",
                 request_address, request_size, request_write ? request_data : result_data, result_error ? "ERROR" : "OKAY",
                 cycles);
      end
      @(posedge clock);
      #0.1;
      data_phase = 1'b0;
      ahb_hwdata = $urandom;
      request_pending = 1'b0;
    end
  end

endmodule
