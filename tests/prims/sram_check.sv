// Stimulus and reference for a single-port SRAM wrapper
module sram_check #(
  parameter string NAME = "sram",
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] rdata,
  output logic                 done,
  output int                   errors
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DATA_BITS-1:0] reference [DEPTH];
  logic [DEPTH-1:0]     written;
  logic [DATA_BITS-1:0] expected;
  logic                 known;

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[DATA_BITS-1:0];
  endfunction

  // One access, driven on the falling edge and checked on the next
  task automatic cycle(input logic enable, input logic write, input logic [ADDR_BITS-1:0] address,
                       input logic [DATA_BITS-1:0] data);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    if (enable) begin
      expected = reference[address];
      known = written[address];
      if (write) begin
        reference[address] = data;
        written[address] = 1'b1;
      end
    end
    @(negedge clk);
    if (known && rdata !== expected) begin
      errors++;
      $display("PRIMS ERROR %s: rd_out %h, expected %h", NAME, rdata, expected);
    end
  endtask

  task automatic expect_rdata(input logic [DATA_BITS-1:0] value, input string what);
    if (rdata !== value) begin
      errors++;
      $display("PRIMS ERROR %s: %s: rd_out %h, expected %h", NAME, what, rdata, value);
    end
  endtask

  logic [DATA_BITS-1:0] pattern;
  logic [DATA_BITS-1:0] other;
  logic [DATA_BITS-1:0] neighbour;
  logic [ADDR_BITS-1:0] address;

  initial begin
    done = 1'b0;
    errors = 0;
    written = '0;
    known = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    pattern = {(DATA_BITS + 3) / 4 {4'ha}};
    other = random_data();
    neighbour = random_data();
    @(negedge clk);

    // Fill
    for (int row = 0; row < DEPTH; row++) begin
      cycle(1'b1, 1'b1, row[ADDR_BITS-1:0], random_data());
    end

    // Write replaces the row
    cycle(1'b1, 1'b1, 3, pattern);
    cycle(1'b1, 1'b1, 3, ~pattern);
    cycle(1'b1, 1'b0, 3, '0);
    expect_rdata(~pattern, "write replaces the row");

    // Read before write
    cycle(1'b1, 1'b1, 3, other);
    expect_rdata(~pattern, "write returns the old row");
    cycle(1'b1, 1'b0, 3, '0);
    expect_rdata(other, "row after the write");

    // Output holds and nothing is written while ce is low
    cycle(1'b1, 1'b1, 5, neighbour);
    cycle(1'b1, 1'b0, 5, '0);
    expect_rdata(neighbour, "read of another row");
    repeat (3) begin
      cycle(1'b0, 1'b1, 3, pattern);
      expect_rdata(neighbour, "hold while ce is low");
    end
    cycle(1'b1, 1'b0, 3, '0);
    expect_rdata(other, "no write while ce is low");

    // Random traffic, mostly on a few rows
    repeat (600) begin
      address = $urandom_range(0, 3) == 0 ? ADDR_BITS'($urandom) : ADDR_BITS'($urandom_range(0, 3));
      cycle($urandom_range(0, 3) != 0, $urandom_range(0, 1) == 1, address, random_data());
    end

    done = 1'b1;
  end

endmodule
