// Atomic reference model

module amo_reference;
  import amo_reference_pkg::*;

  typedef struct {
    logic [15:0] tag;
    logic [24:0] sector;
    logic [255:0] old_value;
    logic [1:0] status;
    int arrival;
    bit doubtful;
    bit core_reset;
    bit flexible;
    logic [3:0] opcode;
    logic half;
    logic [255:0] operand;
    logic [31:0] byte_enable;
  } atomic_t;

  // Expected memory image and its history since the last confirmation
  logic [255:0] image[logic [24:0]];
  logic [255:0] history[logic [24:0]][$];
  int history_base[logic [24:0]];
  logic [24:0] touched[$];

  // Atomics awaiting their response, by tag
  atomic_t outstanding[logic [15:0]];
  int arrivals[logic [24:0]];
  int last_answered[logic [24:0]];
  int doubtful[logic [24:0]];
  bit flexible_pending[logic [24:0]];

  int errors = 0;
  int accepted = 0;
  int answered = 0;
  int dropped = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] BENCH ERROR reference: %s", $time, message);
  endfunction

  // Value of a sector after every atomic accepted so far
  function automatic logic [255:0] current(input logic [24:0] sector);
    if (image.exists(sector)) begin
      return image[sector];
    end
    return initial_sector(sector);
  endfunction

  function automatic bit is_doubtful(input logic [24:0] sector);
    return doubtful.exists(sector);
  endfunction

  // Apply an atomic taken from the request link
  function automatic void accept(input logic [63:0] header, input logic [255:0] operand, input logic [31:0] byte_enable);
    atomic_t entry;
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [1:0] status;
    entry.tag = header[63:48];
    entry.sector = header[29:5];
    if (outstanding.exists(entry.tag)) begin
      fail($sformatf("tag %04h accepted while still outstanding", entry.tag));
    end
    entry.opcode = header[35:32];
    entry.half = header[4];
    entry.operand = operand;
    entry.byte_enable = byte_enable;
    entry.doubtful = 1'b0;
    entry.core_reset = 1'b0;
    entry.flexible = 1'b0;

    // A sector left open by a reset takes one atomic, settled by its response
    if (doubtful.exists(entry.sector)) begin
      if (flexible_pending.exists(entry.sector)) begin
        fail($sformatf("sector %07h used twice before its value after a reset was resolved", entry.sector));
      end
      flexible_pending[entry.sector] = 1'b1;
      entry.flexible = 1'b1;
      arrivals[entry.sector]++;
      entry.arrival = arrivals[entry.sector];
      outstanding[entry.tag] = entry;
      accepted++;
      return;
    end

    // Compute the expected response
    old_value = current(entry.sector);
    apply_atomic(header[35:32], header[4], old_value, operand, byte_enable, new_value, status);
    if (!image.exists(entry.sector)) begin
      touched.push_back(entry.sector);
    end
    image[entry.sector] = new_value;

    // Keep every value the sector passes through
    if (!history.exists(entry.sector)) begin
      history[entry.sector].push_back(old_value);
      history_base[entry.sector] = arrivals.exists(entry.sector) ? arrivals[entry.sector] : 0;
    end
    history[entry.sector].push_back(new_value);

    // Record the arrival
    if (!arrivals.exists(entry.sector)) begin
      arrivals[entry.sector] = 0;
    end
    arrivals[entry.sector]++;
    entry.arrival = arrivals[entry.sector];
    entry.old_value = old_value;
    entry.status = status;
    outstanding[entry.tag] = entry;
    accepted++;
  endfunction

  // Check a response taken from the response link
  function automatic void respond(input logic [15:0] tag, input logic [255:0] data, input logic [1:0] status);
    atomic_t entry;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response with tag %04h that is not outstanding (unexpected or duplicate)", tag));
      return;
    end
    entry = outstanding[tag];
    if (entry.core_reset) begin
      fail($sformatf("response with tag %04h, dropped by a core reset", tag));
    end
    if (entry.flexible) begin
      settle(entry, data, status);
    end else if (data !== entry.old_value) begin
      fail($sformatf("tag %04h sector %07h old value %064h, expected %064h", tag, entry.sector, data, entry.old_value));
    end
    if (!entry.flexible && status !== entry.status) begin
      fail($sformatf("tag %04h sector %07h status %02b, expected %02b", tag, entry.sector, status, entry.status));
    end

    // Keep arrival order per sector
    if (last_answered.exists(entry.sector) && entry.arrival <= last_answered[entry.sector]) begin
      fail($sformatf("tag %04h answered out of order on sector %07h (arrival %0d after %0d)", tag, entry.sector,
                     entry.arrival, last_answered[entry.sector]));
    end
    last_answered[entry.sector] = entry.arrival;
    outstanding.delete(tag);
    answered++;
  endfunction

  function automatic int outstanding_count();
    return outstanding.num();
  endfunction

  // Count outstanding atomics that may still be answered
  function automatic int answerable_count();
    int count;
    count = 0;
    foreach (outstanding[tag]) begin
      if (!outstanding[tag].doubtful) begin
        count++;
      end
    end
    return count;
  endfunction

  // Mark what a reset may have lost
  function automatic void reset_seen(input bit core);
    foreach (outstanding[tag]) begin
      outstanding[tag].doubtful = 1'b1;
      outstanding[tag].core_reset = core;
      doubtful[outstanding[tag].sector] = core ? 2 : 1;
    end

    // A core reset can also drop a write whose atomics were already answered
    if (core) begin
      foreach (history[sector]) begin
        doubtful[sector] = 2;
      end
    end
  endfunction

  function automatic int doubtful_count();
    return doubtful.num();
  endfunction

  function automatic logic [24:0] first_doubtful();
    logic [24:0] sector;
    void'(doubtful.first(sector));
    return sector;
  endfunction

  // A value that some prefix of the sector's atomics gives
  function automatic bit possible(input logic [24:0] sector, input logic [255:0] value);
    int lowest;

    // Atomics answered after a fabric reset were applied
    lowest = 0;
    if (doubtful[sector] == 1 && last_answered.exists(sector) && history_base.exists(sector)) begin
      lowest = last_answered[sector] - history_base[sector];
      if (lowest < 0) begin
        lowest = 0;
      end
    end
    if (!history.exists(sector)) begin
      return value === current(sector);
    end
    for (int index = lowest; index < history[sector].size(); index++) begin
      if (history[sector][index] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Forget the unanswered atomics of a settled sector
  function automatic void settled(input logic [24:0] sector, input logic [255:0] value);
    logic [15:0] lost[$];
    foreach (outstanding[tag]) begin
      if (outstanding[tag].sector == sector && outstanding[tag].doubtful) begin
        lost.push_back(tag);
      end
    end
    foreach (lost[index]) begin
      outstanding.delete(lost[index]);
    end
    dropped += lost.size();
    image[sector] = value;
    history.delete(sector);
    doubtful.delete(sector);
  endfunction

  // Settle a sector from the old value of the first atomic after the reset
  function automatic void settle(input atomic_t entry, input logic [255:0] data, input logic [1:0] status);
    logic [255:0] new_value;
    logic [1:0] expected_status;
    if (!possible(entry.sector, data)) begin
      fail($sformatf("tag %04h sector %07h old value %064h after a reset, which no prefix of its atomics gives", entry.tag,
                     entry.sector, data));
    end
    apply_atomic(entry.opcode, entry.half, data, entry.operand, entry.byte_enable, new_value, expected_status);
    if (status !== expected_status) begin
      fail($sformatf("tag %04h sector %07h status %02b, expected %02b", entry.tag, entry.sector, status, expected_status));
    end
    settled(entry.sector, new_value);
    flexible_pending.delete(entry.sector);
    history[entry.sector].push_back(data);
    history[entry.sector].push_back(new_value);
    history_base[entry.sector] = entry.arrival - 1;
  endfunction

  // Settle a sector after a reset from its DRAM contents
  function automatic void resolve(input logic [24:0] sector, input logic [255:0] dram);
    if (flexible_pending.exists(sector)) begin
      fail($sformatf("sector %07h resolved with its first atomic after the reset unanswered", sector));
      flexible_pending.delete(sector);
    end
    if (!possible(sector, dram)) begin
      fail($sformatf("sector %07h holds %064h after a reset, which no prefix of its atomics gives", sector, dram));
    end
    settled(sector, dram);
  endfunction

  // Forget the history once the DRAM has been compared
  function automatic void confirm();
    history.delete();
    history_base.delete();
  endfunction

  function automatic int touched_count();
    return touched.size();
  endfunction

  function automatic logic [24:0] touched_sector(input int index);
    return touched[index];
  endfunction

endmodule
