// Response link monitor

module amo_response_monitor (
  input logic clock,
  input logic core_rst_n,
  input logic fabric_rst_n,
  input logic rsp_valid,
  input logic [255:0] rsp_data,
  input logic [15:0] rsp_tag,
  input logic [1:0] rsp_status,
  output logic rsp_ready,
  output int response_count,
  output logic [255:0] response_data,
  output logic [15:0] response_tag,
  output logic [1:0] response_status,
  output realtime response_time
);

  int ready_percent = 100;
  int errors = 0;
  bit held = 1'b0;
  bit reset_between = 1'b0;
  logic [255:0] held_data;
  logic [15:0] held_tag;
  logic [1:0] held_status;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] BENCH ERROR response link: %s", $time, message);
  endfunction

  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    reset_between = 1'b1;
  end

  initial begin
    rsp_ready = 1'b0;
    response_count = 0;
    response_data = '0;
    response_tag = '0;
    response_status = '0;
    response_time = 0.0;
    held_data = '0;
    held_tag = '0;
    held_status = '0;
    forever begin
      @(posedge clock);
      #0.1;
      rsp_ready = ($urandom_range(99) < ready_percent);

      // Sample just before the next edge
      #0.8;
      if (core_rst_n && fabric_rst_n) begin
        if (held && !reset_between) begin
          if (!rsp_valid) begin
            fail("rsp_valid fell while rsp_ready was low");
          end else if (rsp_data !== held_data || rsp_tag !== held_tag || rsp_status !== held_status) begin
            fail($sformatf("response %04h changed to %04h while rsp_ready was low", held_tag, rsp_tag));
          end
        end
        if ($isunknown(rsp_valid) || (rsp_valid && $isunknown({rsp_data, rsp_tag, rsp_status}))) begin
          fail("response unknown");
        end
        if (rsp_valid && rsp_ready) begin
          response_data = rsp_data;
          response_tag = rsp_tag;
          response_status = rsp_status;
          response_time = $realtime;
          response_count++;
        end
        held = rsp_valid && !rsp_ready;
        held_data = rsp_data;
        held_tag = rsp_tag;
        held_status = rsp_status;
      end else begin
        held = 1'b0;
      end
      reset_between = 1'b0;
    end
  end

endmodule
