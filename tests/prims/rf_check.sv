// Stimulus and reference for a 1R1W register file wrapper
module rf_check #(
  parameter string NAME = "rf",
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] raddr,
  input  logic [63:0]          rdata,
  output logic                 wen,
  output logic [ADDR_BITS-1:0] waddr,
  output logic [63:0]          wdata,
  output logic [63:0]          wmask,
  output logic                 done,
  output int                   errors
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [63:0]      reference [DEPTH];
  logic [DEPTH-1:0] written;
  logic [63:0]      expected;
  logic             known;

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  // One cycle of both ports, driven on the falling edge and checked on the next
  task automatic cycle(input logic read, input logic [ADDR_BITS-1:0] read_address, input logic write,
                       input logic [ADDR_BITS-1:0] write_address, input logic [63:0] data, input logic [63:0] mask);
    ren = read;
    raddr = read_address;
    wen = write;
    waddr = write_address;
    wdata = data;
    wmask = mask;
    @(posedge clk);
    if (read) begin
      expected = reference[read_address];
      known = written[read_address];
    end
    if (write) begin
      reference[write_address] = (reference[write_address] & ~mask) | (data & mask);
      written[write_address] = written[write_address] | (mask == '1);
    end
    @(negedge clk);
    if (known && rdata !== expected) begin
      errors++;
      $display("PRIMS ERROR %s: rdata_out %h, expected %h", NAME, rdata, expected);
    end
  endtask

  task automatic expect_rdata(input logic [63:0] value, input string what);
    if (rdata !== value) begin
      errors++;
      $display("PRIMS ERROR %s: %s: rdata_out %h, expected %h", NAME, what, rdata, value);
    end
  endtask

  localparam logic [63:0] PATTERN = 64'ha5a5_a5a5_a5a5_a5a5;
  localparam logic [63:0] MASK = 64'h00ff_0f0f_8000_0001;

  logic [63:0]          other;
  logic [63:0]          junk;
  logic [ADDR_BITS-1:0] read_address;
  logic [ADDR_BITS-1:0] write_address;

  initial begin
    done = 1'b0;
    errors = 0;
    written = '0;
    known = 1'b0;
    ren = 1'b0;
    raddr = '0;
    wen = 1'b0;
    waddr = '0;
    wdata = '0;
    wmask = '0;
    other = random_data();
    junk = random_data();
    @(negedge clk);

    // Fill
    for (int row = 0; row < DEPTH; row++) begin
      cycle(1'b0, '0, 1'b1, row[ADDR_BITS-1:0], random_data(), '1);
    end

    // Write replaces the row
    cycle(1'b0, '0, 1'b1, 9, PATTERN, '1);
    cycle(1'b0, '0, 1'b1, 9, ~PATTERN, '1);
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata(~PATTERN, "write replaces the row");

    // Bit mask
    cycle(1'b0, '0, 1'b1, 9, PATTERN, MASK);
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata((~PATTERN & ~MASK) | (PATTERN & MASK), "masked write");
    cycle(1'b0, '0, 1'b1, 9, '1, '0);
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata((~PATTERN & ~MASK) | (PATTERN & MASK), "write with an empty mask");

    // A read on the edge of a write to its row returns the old row
    cycle(1'b0, '0, 1'b1, 9, ~PATTERN, '1);
    cycle(1'b1, 9, 1'b1, 9, other, '1);
    expect_rdata(~PATTERN, "same-edge read");
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata(other, "row after the write");

    // Output holds while ren is low, writes go on
    repeat (3) begin
      cycle(1'b0, 12, 1'b1, 9, junk, '1);
      expect_rdata(other, "hold while ren is low");
    end
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata(junk, "write while ren is low");

    // Nothing is written while wen is low
    cycle(1'b0, '0, 1'b0, 9, other, '1);
    cycle(1'b1, 9, 1'b0, '0, '0, '0);
    expect_rdata(junk, "no write while wen is low");

    // Random traffic, mostly on a few rows, with random masks
    repeat (600) begin
      read_address = $urandom_range(0, 3) == 0 ? ADDR_BITS'($urandom) : ADDR_BITS'($urandom_range(0, 3));
      write_address = $urandom_range(0, 3) == 0 ? ADDR_BITS'($urandom) : ADDR_BITS'($urandom_range(0, 3));
      cycle($urandom_range(0, 3) != 0, read_address, $urandom_range(0, 1) == 1, write_address, random_data(),
            $urandom_range(0, 1) == 1 ? '1 : random_data());
    end

    done = 1'b1;
  end

endmodule
