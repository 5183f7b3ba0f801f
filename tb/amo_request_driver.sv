// Request link driver

module amo_request_driver (
  input logic clock,
  input logic core_rst_n,
  input logic fabric_rst_n,
  input logic req_ready,
  output logic req_valid,
  output logic [63:0] req_header,
  output logic [255:0] req_operand,
  output logic [31:0] req_byte_enable,
  output int accepted_count,
  output logic [63:0] accepted_header,
  output logic [255:0] accepted_operand,
  output logic [31:0] accepted_byte_enable,
  output realtime accepted_time
);

  typedef struct {
    logic [63:0] header;
    logic [255:0] operand;
    logic [31:0] byte_enable;
    int gap;
  } item_t;

  item_t items[$];
  int valid_percent = 100;
  bit taken = 1'b0;
  int gap_left = 0;

  function automatic void push(input logic [63:0] header, input logic [255:0] operand, input logic [31:0] byte_enable,
                               input int gap);
    item_t item;
    item.header = header;
    item.operand = operand;
    item.byte_enable = byte_enable;
    item.gap = gap;
    if (items.size() == 0 && !req_valid) begin
      gap_left = gap;
    end
    items.push_back(item);
  endfunction

  function automatic int pending();
    return items.size();
  endfunction

  // Forget the requests not yet offered
  function automatic void flush();
    if (req_valid) begin
      while (items.size() > 1) begin
        void'(items.pop_back());
      end
    end else begin
      items.delete();
    end
  endfunction

  // Fill the payload with noise while nothing is offered
  task automatic drive_idle();
    req_valid = 1'b0;
    req_header = {$urandom, $urandom};
    req_operand = {8{$urandom}};
    req_byte_enable = $urandom;
  endtask

  initial begin
    accepted_count = 0;
    accepted_header = '0;
    accepted_operand = '0;
    accepted_byte_enable = '0;
    accepted_time = 0.0;
    drive_idle();
    forever begin
      @(posedge clock);
      #0.1;

      // Offer the next request, or hold the current one
      if (!req_valid || taken) begin
        drive_idle();
        if (items.size() > 0) begin
          if (gap_left > 0) begin
            gap_left--;
          end else if ($urandom_range(99) < valid_percent) begin
            req_valid = 1'b1;
            req_header = items[0].header;
            req_operand = items[0].operand;
            req_byte_enable = items[0].byte_enable;
          end
        end
      end
      taken = 1'b0;

      // Sample just before the next edge
      #0.8;
      if (req_valid && req_ready && core_rst_n && fabric_rst_n) begin
        taken = 1'b1;
        accepted_header = req_header;
        accepted_operand = req_operand;
        accepted_byte_enable = req_byte_enable;
        accepted_time = $realtime;
        void'(items.pop_front());
        gap_left = (items.size() > 0) ? items[0].gap : 0;
        accepted_count++;
      end
    end
  end

endmodule
