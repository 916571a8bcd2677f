// AXI4-Lite access records of the bench's master
package plr_axi_pkg;

  typedef struct {
    int          id;
    bit          write;
    bit          read;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
    int          aw_delay;
    int          w_delay;
  } axi_op_t;

  typedef struct {
    bit          aborted;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    longint      write_edge;
    longint      read_edge;
    bit          irq_after_read;
    longint      done;
  } axi_result_t;

endpackage
