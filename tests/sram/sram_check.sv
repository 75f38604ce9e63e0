`timescale 1ns/1ps

// Behaviour of one SRAM simulation model against the rules its wrapper relies on
module sram_check #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  output bit   done,
  output int   failures
);

  logic             ce_in = 1'b0;
  logic             we_in = 1'b0;
  logic [7:0]       addr_in = '0;
  logic [WIDTH-1:0] wd_in = '0;
  logic [WIDTH-1:0] rd_out;

  if (WIDTH == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
    );
  end else begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
    );
  end

  localparam logic [WIDTH-1:0] ALL_ONES = {WIDTH{1'b1}};
  localparam logic [WIDTH-1:0] ALL_UNKNOWN = {WIDTH{1'bx}};
  localparam logic [WIDTH-1:0] ALTERNATE = {(WIDTH/2){2'b01}};

  string name;
  int errors;

  // Inputs change at the falling edge, the output is read before the next rising edge
  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input logic [WIDTH-1:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string what, input logic [WIDTH-1:0] expected);
    if (rd_out !== expected) begin
      errors = errors + 1;
      if (errors <= 4) begin
        $display("  %s: %s read %h, expected %h", name, what, rd_out, expected);
      end
    end
  endtask

  task automatic result(input string check);
    if (errors == 0) begin
      $display("check %s %s: PASS", name, check);
    end else begin
      $display("check %s %s: FAIL (%0d mismatches)", name, check, errors);
      failures = failures + 1;
    end
    errors = 0;
  endtask

  initial begin
    logic [WIDTH-1:0] word;

    name = $sformatf("fakeram_256x%0d", WIDTH);
    errors = 0;
    failures = 0;
    done = 1'b0;

    // Unknown before the first write
    for (int address = 0; address < 256; address++) begin
      cycle(1'b1, 1'b0, 8'(address), '0);
      expect_word($sformatf("word %0d before any write", address), ALL_UNKNOWN);
    end
    result("unknown_before_write");

    // A write replaces the word
    // Ones written first and fewer ones after them, so a model that ORs the
    // new word into the old one reads back all ones.
    for (int address = 0; address < 256; address += 51) begin
      cycle(1'b1, 1'b1, 8'(address), ALL_ONES);
      cycle(1'b1, 1'b1, 8'(address), ALTERNATE);
      cycle(1'b1, 1'b0, 8'(address), '0);
      expect_word($sformatf("word %0d after ones then 01 pattern", address), ALTERNATE);
      cycle(1'b1, 1'b1, 8'(address), '0);
      cycle(1'b1, 1'b0, 8'(address), '0);
      expect_word($sformatf("word %0d after zero", address), '0);
    end
    result("write_replaces_word");

    // A read in a write cycle returns the old word
    cycle(1'b1, 1'b1, 8'd7, ALTERNATE);
    cycle(1'b1, 1'b1, 8'd7, ~ALTERNATE);
    expect_word("read in the write cycle", ALTERNATE);
    cycle(1'b1, 1'b0, 8'd7, '0);
    expect_word("read after the write", ~ALTERNATE);
    result("read_during_write_old_word");

    // Unknown output after a cycle with ce_in low
    word = {(WIDTH/32){32'hC3A5_0F96}};
    cycle(1'b1, 1'b1, 8'd200, word);
    cycle(1'b1, 1'b0, 8'd200, '0);
    expect_word("read before ce_in low", word);
    cycle(1'b0, 1'b0, 8'd200, '0);
    expect_word("output after a cycle with ce_in low", ALL_UNKNOWN);
    cycle(1'b1, 1'b0, 8'd200, '0);
    expect_word("read after ce_in is high again", word);
    result("unknown_after_ce_low");

    done = 1'b1;
  end

endmodule
