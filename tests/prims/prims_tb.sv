// Testbench of the memory, clock and reset primitives
`timescale 1ns/1ps
module prims_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // 256x64 SRAM
  logic        sram256_ce;
  logic        sram256_we;
  logic [7:0]  sram256_addr;
  logic [63:0] sram256_wdata;
  logic [63:0] sram256_rdata;
  logic        sram256_done;
  int          sram256_errors;

  plr_sram_256x64 u_sram256 (
    .clk   (clk),
    .ce    (sram256_ce),
    .we    (sram256_we),
    .addr  (sram256_addr),
    .wdata (sram256_wdata),
    .rdata (sram256_rdata)
  );

  sram_check #(.NAME("fakeram_256x64"), .ADDR_BITS(8), .DATA_BITS(64)) u_sram256_check (
    .clk    (clk),
    .ce     (sram256_ce),
    .we     (sram256_we),
    .addr   (sram256_addr),
    .wdata  (sram256_wdata),
    .rdata  (sram256_rdata),
    .done   (sram256_done),
    .errors (sram256_errors)
  );

  // 64x28 SRAM
  logic        sram64_ce;
  logic        sram64_we;
  logic [5:0]  sram64_addr;
  logic [27:0] sram64_wdata;
  logic [27:0] sram64_rdata;
  logic        sram64_done;
  int          sram64_errors;

  plr_sram_64x28 u_sram64 (
    .clk   (clk),
    .ce    (sram64_ce),
    .we    (sram64_we),
    .addr  (sram64_addr),
    .wdata (sram64_wdata),
    .rdata (sram64_rdata)
  );

  sram_check #(.NAME("fakeram7_64x28"), .ADDR_BITS(6), .DATA_BITS(28)) u_sram64_check (
    .clk    (clk),
    .ce     (sram64_ce),
    .we     (sram64_we),
    .addr   (sram64_addr),
    .wdata  (sram64_wdata),
    .rdata  (sram64_rdata),
    .done   (sram64_done),
    .errors (sram64_errors)
  );

  // 128x64 register file
  logic        rf128_ren;
  logic [6:0]  rf128_raddr;
  logic [63:0] rf128_rdata;
  logic        rf128_wen;
  logic [6:0]  rf128_waddr;
  logic [63:0] rf128_wdata;
  logic [63:0] rf128_wmask;
  logic        rf128_done;
  int          rf128_errors;

  plr_rf_128x64 u_rf128 (
    .clk   (clk),
    .ren   (rf128_ren),
    .raddr (rf128_raddr),
    .rdata (rf128_rdata),
    .wen   (rf128_wen),
    .waddr (rf128_waddr),
    .wdata (rf128_wdata),
    .wmask (rf128_wmask)
  );

  rf_check #(.NAME("fakeregfile_128x64"), .ADDR_BITS(7)) u_rf128_check (
    .clk    (clk),
    .ren    (rf128_ren),
    .raddr  (rf128_raddr),
    .rdata  (rf128_rdata),
    .wen    (rf128_wen),
    .waddr  (rf128_waddr),
    .wdata  (rf128_wdata),
    .wmask  (rf128_wmask),
    .done   (rf128_done),
    .errors (rf128_errors)
  );

  // 64x64 register file
  logic        rf64_ren;
  logic [5:0]  rf64_raddr;
  logic [63:0] rf64_rdata;
  logic        rf64_wen;
  logic [5:0]  rf64_waddr;
  logic [63:0] rf64_wdata;
  logic [63:0] rf64_wmask;
  logic        rf64_done;
  int          rf64_errors;

  plr_rf_64x64 u_rf64 (
    .clk   (clk),
    .ren   (rf64_ren),
    .raddr (rf64_raddr),
    .rdata (rf64_rdata),
    .wen   (rf64_wen),
    .waddr (rf64_waddr),
    .wdata (rf64_wdata),
    .wmask (rf64_wmask)
  );

  rf_check #(.NAME("fakeregfile_64x64"), .ADDR_BITS(6)) u_rf64_check (
    .clk    (clk),
    .ren    (rf64_ren),
    .raddr  (rf64_raddr),
    .rdata  (rf64_rdata),
    .wen    (rf64_wen),
    .waddr  (rf64_waddr),
    .wdata  (rf64_wdata),
    .wmask  (rf64_wmask),
    .done   (rf64_done),
    .errors (rf64_errors)
  );

  // Clock divider
  logic clk_axi_en;
  logic div_test_mode;
  logic clk_axi;
  logic axi_phase;
  logic div_done;
  int   div_errors;

  plr_clk_div2 u_clk_div2 (
    .clk        (clk),
    .clk_axi_en (clk_axi_en),
    .test_mode  (div_test_mode),
    .clk_axi    (clk_axi),
    .axi_phase  (axi_phase)
  );

  div_check u_div_check (
    .clk        (clk),
    .clk_axi_en (clk_axi_en),
    .test_mode  (div_test_mode),
    .clk_axi    (clk_axi),
    .axi_phase  (axi_phase),
    .done       (div_done),
    .errors     (div_errors)
  );

  // Reset synchronizer
  logic sync_clk;
  logic rst_n_in;
  logic reset_test_mode;
  logic rst_n_out;
  logic reset_done;
  int   reset_errors;

  plr_reset_sync u_reset_sync (
    .clk       (sync_clk),
    .rst_n_in  (rst_n_in),
    .test_mode (reset_test_mode),
    .rst_n_out (rst_n_out)
  );

  reset_check u_reset_check (
    .clk       (clk),
    .sync_clk  (sync_clk),
    .rst_n_in  (rst_n_in),
    .test_mode (reset_test_mode),
    .rst_n_out (rst_n_out),
    .done      (reset_done),
    .errors    (reset_errors)
  );

  // Result
  int errors;

  initial begin
    wait (sram256_done && sram64_done && rf128_done && rf64_done && div_done && reset_done);
    errors = sram256_errors + sram64_errors + rf128_errors + rf64_errors + div_errors + reset_errors;
    if (errors == 0) begin
      $display("PRIMS PASS");
    end else begin
      $display("PRIMS FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("PRIMS FAIL on the watchdog");
    $finish;
  end

endmodule
