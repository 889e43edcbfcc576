// SRAM chip-enable testbench of the top

`timescale 1ns/1ps

module anemone_lra_sram_tb;

  // Every run of the top-level testbench
  anemone_lra_tb bench ();

  // Accesses that the buffers ask for
  wire qr_write_0 = bench.dut.u_qr_buffer.write && !bench.dut.u_qr_buffer.wr_bank;
  wire qr_write_1 = bench.dut.u_qr_buffer.write && bench.dut.u_qr_buffer.wr_bank;
  wire qr_read_0 = bench.dut.u_qr_buffer.rd_en && !bench.dut.u_qr_buffer.rd_bank;
  wire qr_read_1 = bench.dut.u_qr_buffer.rd_en && bench.dut.u_qr_buffer.rd_bank;

  wire result_write_0 = bench.dut.u_result_buffer.wr_valid && !bench.dut.u_result_buffer.wr_bank;
  wire result_write_1 = bench.dut.u_result_buffer.wr_valid && bench.dut.u_result_buffer.wr_bank;
  wire result_read_0 = bench.dut.u_result_buffer.rd_en && !bench.dut.u_result_buffer.rd_bank;
  wire result_read_1 = bench.dut.u_result_buffer.rd_en && bench.dut.u_result_buffer.rd_bank;

  longint enabled_cycles = 0;
  longint idle_cycles = 0;

  // Judge one memory: a write needs a word to write, a read needs the reader
  task automatic check_enable(input string name, input bit ce, input bit we, input bit writing, input bit reading);
    if (!ce) begin
      idle_cycles++;
    end else begin
      enabled_cycles++;
      if (we && !writing)
        bench.fail($sformatf("%s enabled for a write with no word to write", name));
      if (!we && !reading)
        bench.fail($sformatf("%s enabled for a read that the reader did not ask for", name));
    end
  endtask

  initial
    $display("SRAM enables: checked on all six memories at every clk edge after start-up");

  always @(posedge bench.clk) begin
    if (bench.reset_checks) begin
      check_enable("u_qr_buffer/u_bank_0", bench.dut.u_qr_buffer.u_bank_0.u_ram.ce_in,
                   bench.dut.u_qr_buffer.u_bank_0.u_ram.we_in, qr_write_0, qr_read_0);
      check_enable("u_qr_buffer/u_bank_1", bench.dut.u_qr_buffer.u_bank_1.u_ram.ce_in,
                   bench.dut.u_qr_buffer.u_bank_1.u_ram.we_in, qr_write_1, qr_read_1);
      check_enable("u_result_buffer/u_bank_0_low", bench.dut.u_result_buffer.u_bank_0_low.u_ram.ce_in,
                   bench.dut.u_result_buffer.u_bank_0_low.u_ram.we_in, result_write_0, result_read_0);
      check_enable("u_result_buffer/u_bank_0_high", bench.dut.u_result_buffer.u_bank_0_high.u_ram.ce_in,
                   bench.dut.u_result_buffer.u_bank_0_high.u_ram.we_in, result_write_0, result_read_0);
      check_enable("u_result_buffer/u_bank_1_low", bench.dut.u_result_buffer.u_bank_1_low.u_ram.ce_in,
                   bench.dut.u_result_buffer.u_bank_1_low.u_ram.we_in, result_write_1, result_read_1);
      check_enable("u_result_buffer/u_bank_1_high", bench.dut.u_result_buffer.u_bank_1_high.u_ram.ce_in,
                   bench.dut.u_result_buffer.u_bank_1_high.u_ram.we_in, result_write_1, result_read_1);
    end
  end

  // Report the share of enabled cycles before the run ends
  always @(posedge bench.clk) begin
    if (bench.cycle % 10000 == 9999)
      $display("SRAM enables: %0d of %0d memory cycles enabled by cycle %0d", enabled_cycles,
               enabled_cycles + idle_cycles, bench.cycle);
  end

endmodule
