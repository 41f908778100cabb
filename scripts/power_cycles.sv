module power_cycles;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int TABLES = 3;

  longint unsigned start_ps;
  longint unsigned end_ps;

  initial begin
    if (!$value$plusargs("cycles_start_ps=%d", start_ps)) $fatal(1, "cycles_start_ps is not set");
    if (!$value$plusargs("cycles_end_ps=%d", end_ps)) $fatal(1, "cycles_end_ps is not set");
    if (end_ps <= start_ps) $fatal(1, "empty window %0d ps to %0d ps", start_ps, end_ps);
  end

  // access enables at the wrappers
  wire [BANKS-1:0] bank_ce;
  wire [LANES-1:0][TABLES-1:0] table_ce;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_ce[bank] = isc_top_tb.dut.u_state_buffer.g_bank[bank].u_bank.ce;
  end

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    assign table_ce[0][table_index] = isc_top_tb.dut.u_lane0.u_stress_lookup.g_table[table_index].u_table.ce;
    assign table_ce[1][table_index] = isc_top_tb.dut.u_lane1.u_stress_lookup.g_table[table_index].u_table.ce;
    assign table_ce[2][table_index] = isc_top_tb.dut.u_lane2.u_stress_lookup.g_table[table_index].u_table.ce;
    assign table_ce[3][table_index] = isc_top_tb.dut.u_lane3.u_stress_lookup.g_table[table_index].u_table.ce;
  end

  // counts over the window
  longint unsigned busy;
  longint unsigned idle;
  longint unsigned taken;
  longint unsigned unknown;
  longint unsigned bank_busy [BANKS];
  longint unsigned bank_idle [BANKS];
  longint unsigned table_busy [LANES][TABLES];
  longint unsigned table_idle [LANES][TABLES];

  initial begin
    busy = 0;
    idle = 0;
    taken = 0;
    unknown = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_busy[bank] = 0;
      bank_idle[bank] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        table_busy[lane][table_index] = 0;
        table_idle[lane][table_index] = 0;
      end
  end

  // The bench and the design change their signals in the nonblocking region, so this block reads the values that
  // the design samples at the same edge.
  always @(posedge isc_top_tb.clk) begin
    if ($time > start_ps && $time < end_ps) begin
      automatic logic offered = isc_top_tb.pix_in_valid;
      automatic logic ready = isc_top_tb.pix_in_ready;
      if ($isunknown({offered, bank_ce, table_ce})) unknown++;
      if (offered === 1'b1) busy++;
      else idle++;
      if (offered === 1'b1 && ready === 1'b1) taken++;

      for (int bank = 0; bank < BANKS; bank++)
        if (bank_ce[bank] === 1'b1) begin
          if (offered === 1'b1) bank_busy[bank]++;
          else bank_idle[bank]++;
        end

      for (int lane = 0; lane < LANES; lane++)
        for (int table_index = 0; table_index < TABLES; table_index++)
          if (table_ce[lane][table_index] === 1'b1) begin
            if (offered === 1'b1) table_busy[lane][table_index]++;
            else table_idle[lane][table_index]++;
          end
    end
  end

  // report at the window's end, and leave the end of the run to the bench
  initial begin
    wait (end_ps > 0);
    #(end_ps - $time);
    $display("CYCLES window %0d %0d", start_ps, end_ps);
    $display("CYCLES total %0d %0d %0d %0d", busy, idle, taken, unknown);
    for (int bank = 0; bank < BANKS; bank++)
      $display("CYCLES memory u_state_buffer.g_bank[%0d].u_bank %0d %0d", bank, bank_busy[bank], bank_idle[bank]);
    for (int lane = 0; lane < LANES; lane++)
      for (int table_index = 0; table_index < TABLES; table_index++)
        $display("CYCLES memory u_lane%0d.u_stress_lookup.g_table[%0d].u_table %0d %0d", lane, table_index,
                 table_busy[lane][table_index], table_idle[lane][table_index]);
  end
endmodule
