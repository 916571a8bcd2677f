// Unit testbench for plr_index_req: grants, answers three cycles later,
// retries no earlier than eight cycles, list order and empty beats
`timescale 1ns/1ps
module plr_index_req_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        id_valid = 1'b0;
  logic        id_ready;
  logic [15:0] id = '0;
  logic        id_last = 1'b0;
  logic        id_empty = 1'b0;
  logic        ireq_valid;
  logic        ireq_ready = 1'b0;
  logic [15:0] ireq_id;
  logic [3:0]  ireq_tag;
  logic        irsp_valid = 1'b0;
  logic [3:0]  irsp_tag = '0;
  logic        irsp_retry = 1'b0;
  logic [63:0] irsp_data = '0;
  logic        tri_valid;
  logic        tri_ready = 1'b0;
  logic [15:0] tri_idx0;
  logic [15:0] tri_idx1;
  logic [15:0] tri_idx2;
  logic [3:0]  tri_attr;
  logic        tri_last;
  logic        tri_empty;
  logic        idle;

  plr_index_req dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .id_valid   (id_valid),
    .id_ready   (id_ready),
    .id         (id),
    .id_last    (id_last),
    .id_empty   (id_empty),
    .ireq_valid (ireq_valid),
    .ireq_ready (ireq_ready),
    .ireq_id    (ireq_id),
    .ireq_tag   (ireq_tag),
    .irsp_valid (irsp_valid),
    .irsp_tag   (irsp_tag),
    .irsp_retry (irsp_retry),
    .irsp_data  (irsp_data),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_idx0   (tri_idx0),
    .tri_idx1   (tri_idx1),
    .tri_idx2   (tri_idx2),
    .tri_attr   (tri_attr),
    .tri_last   (tri_last),
    .tri_empty  (tri_empty),
    .idle       (idle)
  );

  always #0.5 clk = ~clk;

  // Index entry of a prim_id, with junk in the attribute bits the slice drops
  function automatic logic [63:0] entry(input logic [15:0] prim_id);
    return {prim_id[11:0] ^ 12'hA5C, prim_id[3:0] ^ 4'h9, ~prim_id, prim_id + 16'd7, prim_id ^ 16'h1234};
  endfunction

  typedef struct {
    logic        valid;
    logic [3:0]  tag;
    logic [15:0] prim_id;
    logic        retry;
  } answer_t;

  // Triple as {empty, last, attr, idx2, idx1, idx0}
  logic [53:0] triples_expected [$];
  answer_t     pipe [4];
  int          retried_at [int];
  logic [15:0] tag_owner [16];
  bit          tag_busy [16];
  logic        running = 1'b0;
  logic        id_taken = 1'b0;
  logic        request_stalled = 1'b0;
  logic [19:0] stalled_request;
  logic        triple_stalled = 1'b0;
  logic [53:0] stalled_triple;
  logic        request_new = 1'b1;
  int          grant_percent = 100;
  int          retry_percent = 0;
  int          id_percent = 100;
  int          ready_percent = 100;
  int          empty_percent = 10;
  int          held_ids = 0;
  int          min_resend = 1000;
  int          retries = 0;
  int          triples = 0;
  int          triples_at_start = 0;
  int          first_request_cycle = -1;
  int          id_cycle = -1;
  int          errors = 0;
  int          cycle = 0;
  logic [15:0] next_id = 16'd0;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    running <= rst_n;
  end

  always @(negedge clk) begin
    cycle++;

    // Checks on this cycle
    if (running) begin
      if (request_stalled && (!ireq_valid || {ireq_tag, ireq_id} !== stalled_request)) begin
        fail("request changed before its grant");
      end
      if (triple_stalled && (!tri_valid || {tri_empty, tri_last, tri_attr, tri_idx2, tri_idx1, tri_idx0} !== stalled_triple)) begin
        fail("triple changed before its transfer");
      end
      if (ireq_valid && request_new && first_request_cycle < 0 && id_cycle >= 0) begin
        first_request_cycle = cycle;
      end
      if (ireq_valid && request_new && retried_at.exists(int'(ireq_id))) begin
        if (cycle - retried_at[int'(ireq_id)] < 8) begin
          fail($sformatf("ID %h sent again %0d cycles after its retry", ireq_id, cycle - retried_at[int'(ireq_id)]));
        end
        if (cycle - retried_at[int'(ireq_id)] < min_resend) begin
          min_resend = cycle - retried_at[int'(ireq_id)];
        end
        retried_at.delete(int'(ireq_id));
      end
      if (held_ids > 17) begin
        fail("more IDs held_ids than the reorder buffer and triple register hold");
      end
    end else if (ireq_valid || tri_valid) begin
      fail("valid high in reset");
    end

    // Answers exactly three cycles after the grant
    irsp_valid = pipe[2].valid && rst_n;
    irsp_tag = pipe[2].tag;
    irsp_retry = pipe[2].retry;
    irsp_data = pipe[2].retry ? {$urandom, $urandom} : entry(pipe[2].prim_id);
    if (irsp_valid) begin
      tag_busy[pipe[2].tag] = 1'b0;
      if (pipe[2].retry) begin
        retried_at[int'(pipe[2].prim_id)] = cycle;
        retries++;
      end
    end
    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    pipe[0].valid = 1'b0;

    // Stimulus
    if (!id_valid || id_taken) begin
      id_valid = ($urandom % 100) < id_percent;
      id_empty = ($urandom % 100) < empty_percent;
      id_last = id_empty || (($urandom % 100) < 10);
      id = id_empty ? 16'h0 : next_id;
    end
    ireq_ready = ireq_valid && (($urandom % 100) < grant_percent);
    tri_ready = ($urandom % 100) < ready_percent;

    // Transfers on the coming edge
    if (!rst_n) begin
      triples_expected.delete();
      retried_at.delete();
      foreach (pipe[i]) begin
        pipe[i].valid = 1'b0;
      end
      foreach (tag_busy[i]) begin
        tag_busy[i] = 1'b0;
      end
      held_ids = 0;
      irsp_valid = 1'b0;
    end
    id_taken = id_valid && id_ready && rst_n;
    request_stalled = ireq_valid && !ireq_ready && rst_n;
    request_new = !request_stalled;
    stalled_request = {ireq_tag, ireq_id};
    triple_stalled = tri_valid && !tri_ready && rst_n;
    stalled_triple = {tri_empty, tri_last, tri_attr, tri_idx2, tri_idx1, tri_idx0};
    if (ireq_valid && ireq_ready && rst_n) begin
      if (tag_busy[ireq_tag]) begin
        fail("tag sent again while its answer is due");
      end
      tag_busy[ireq_tag] = 1'b1;
      pipe[0].valid = 1'b1;
      pipe[0].tag = ireq_tag;
      pipe[0].prim_id = ireq_id;
      pipe[0].retry = ($urandom % 100) < retry_percent;
    end
    if (id_taken) begin
      logic [63:0] value;
      value = entry(id);
      if (id_empty) begin
        triples_expected.push_back({1'b1, id_last, 52'd0});
      end else begin
        triples_expected.push_back({1'b0, id_last, value[51:0]});
        next_id = next_id + 16'd1 + 16'($urandom % 3);
      end
      held_ids++;
      if (id_cycle < 0) begin
        id_cycle = cycle;
      end
    end
    if (tri_valid && tri_ready && rst_n) begin
      if (triples_expected.size() == 0) begin
        fail("triple that was never expected");
      end else begin
        if ({tri_empty, tri_last, tri_attr, tri_idx2, tri_idx1, tri_idx0} !== triples_expected[0]) begin
          fail("triple out of order or wrong");
        end
        void'(triples_expected.pop_front());
      end
      held_ids--;
      triples++;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_reset(input logic value);
    @(posedge clk);
    #0.2;
    rst_n = value;
  endtask

  task automatic wait_empty();
    int guard;
    guard = 0;
    while ((triples_expected.size() != 0 || !idle) && guard < 20000) begin
      run(1);
      guard++;
    end
    if (guard == 20000) begin
      fail("triples still expected after the watchdog");
    end
  endtask

  initial begin
    // The ID drawn during reset is the first one taken after it, and an
    // empty beat makes no request, so none is drawn empty until the first
    // check is done
    empty_percent = 0;
    run(4);

    // First ID after reset, always granted: request three cycles after it is taken
    id_percent = 0;
    set_reset(1'b1);
    @(negedge clk);
    id_percent = 100;
    empty_percent = 0;
    run(1);
    id_percent = 0;
    wait_empty();
    if (first_request_cycle - id_cycle != 3) begin
      fail($sformatf("first request %0d cycles after the ID was taken", first_request_cycle - id_cycle));
    end

    // Back-to-back IDs, every answer an entry, one triple a cycle
    id_percent = 100;
    empty_percent = 10;
    run(100);
    triples_at_start = triples;
    run(2000);
    if (triples - triples_at_start < 1995) begin
      fail($sformatf("%0d triples in 2000 cycles of hits", triples - triples_at_start));
    end

    // Retries and refused grants, stalled output
    retry_percent = 30;
    grant_percent = 60;
    ready_percent = 50;
    run(4000);

    // Retries with every grant at once, to see the shortest repeat
    grant_percent = 100;
    ready_percent = 100;
    retry_percent = 50;
    run(2000);
    id_percent = 0;
    wait_empty();
    if (min_resend != 8) begin
      fail($sformatf("shortest repeat after a retry was %0d cycles, eight expected", min_resend));
    end

    // Reset in mid traffic, then IDs in the first cycle after it
    id_percent = 100;
    retry_percent = 20;
    run(300);
    set_reset(1'b0);
    run(16);
    set_reset(1'b1);
    run(2000);
    id_percent = 0;
    wait_empty();

    if (errors == 0) begin
      $display("plr_index_req_tb: %0d triples, %0d retries, BENCH PASS", triples, retries);
    end else begin
      $display("plr_index_req_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

endmodule
