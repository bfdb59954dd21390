// Monitors bound into the point path and the queue that measure the depths of the point path.
`timescale 1ns/1ps

// TRANSFERS TO PUSHES
// Bound into the point path. A transfer carrying a return, or lane 3's final transfer, pushes the
// point held from the release's earlier transfers. Transfers are taken before pushes at an edge.
module hst_point_depths_path
  import hst_pkg::*;
  import hst_point_depths_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic [LANES-1:0]  ret_valid,
  input logic [LANES-1:0]  ret_ready,
  input logic [LANES-1:0]  ret_last,
  input logic [LANES-1:0]  ret_none,
  input logic              push_valid,
  input logic [62:0]       push_word,
  input logic              push_last
);

  typedef struct {
    longint at;
    int     kind;
  } transfer_t;

  transfer_t waiting [$];
  logic      held;
  longint    edge_no = 0;

  initial begin
    attached_paths = attached_paths + 1;
    load(`__FILE__);
  end

  always @(posedge clk) begin
    transfer_t head;
    logic point;
    logic final_transfer;
    edge_no = edge_no + 1;
    if (rst_n !== 1'b1) begin
      lost_transfers = lost_transfers + waiting.size();
      waiting.delete();
      held = 1'b0;
    end else begin

      // transfers in lane order
      if ($isunknown(ret_valid & ret_ready))
        fail(edge_no, "a lane's transfer is unknown");
      for (int lane = 0; lane < LANES; lane++) begin
        if (ret_valid[lane] === 1'b1 && ret_ready[lane] === 1'b1) begin
          point = !ret_none[lane];
          final_transfer = ret_last[lane] && lane == LANES - 1;
          if ((point || final_transfer) && held) waiting.push_back('{edge_no, FLUSH});
          if (final_transfer) begin
            if (point) waiting.push_back('{edge_no, FINAL_RETURN});
            else if (!held) waiting.push_back('{edge_no, EMPTY});
            held = 1'b0;
          end else if (point) begin
            held = 1'b1;
          end
        end
      end

      // pushes
      if (push_valid === 1'b1) begin
        if (waiting.size() == 0) begin
          fail(edge_no, "a push with no transfer to account for it");
        end else begin
          head = waiting.pop_front();
          case (head.kind)
            FLUSH: begin
              if (push_word[61] !== 1'b0)
                fail(edge_no, $sformatf("an empty point was pushed where the transfer at edge %0d flushes a return", head.at));
              measure(FLUSH, edge_no, head.at, "the held point");
            end
            EMPTY: begin
              if (push_word[61] !== 1'b1 || push_last !== 1'b1)
                fail(edge_no, $sformatf("lane 3's final transfer at edge %0d found no return held, and the push is not the empty point", head.at));
              measure(EMPTY, edge_no, head.at, "the empty point");
            end
            default: begin
              if (push_word[61] !== 1'b0 || push_last !== 1'b1)
                fail(edge_no, $sformatf("lane 3's final transfer at edge %0d carried a return, and the push is not that last return", head.at));
              measure(FINAL_RETURN, edge_no, head.at, "the return of lane 3's final transfer");
            end
          endcase
        end
      end else if (push_valid !== 1'b0) begin
        fail(edge_no, "push_valid is unknown");
      end
    end
  end

endmodule

// PUSHES TO THE PORT
// Bound into the point queue. A push that finds the queue and the output stage empty, with no push
// in the next cycle, which would hold off the macro read, shows the queue's own depth. Every
// other push can only be later.
module hst_point_depths_queue
  import hst_point_depths_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        push_valid,
  input logic [62:0] push_word,
  input logic        push_last,
  input logic        pt_tvalid,
  input logic [63:0] pt_tdata,
  input logic        pt_tlast,
  input logic        pt_tready
);

  typedef struct {
    longint      at;
    logic [62:0] word;
    logic        last;
    logic        alone;
  } pushed_t;

  pushed_t queued [$];          // pushed and not yet taken at the port
  logic    shown;               // the head of queued stood at the port at an earlier edge
  longint  last_push = -10;
  longint  edge_no = 0;

  initial begin
    attached_queues = attached_queues + 1;
    load(`__FILE__);
  end

  always @(posedge clk) begin
    int depth;
    edge_no = edge_no + 1;
    if (rst_n !== 1'b1) begin
      lost_pushes = lost_pushes + queued.size();
      queued.delete();
      shown = 1'b0;
    end else begin

      // first edge that samples a point at the port
      if (pt_tvalid === 1'b1 && !shown) begin
        if (queued.size() == 0) begin
          fail(edge_no, $sformatf("point %h at the port was never pushed", pt_tdata));
        end else begin
          shown = 1'b1;
          if (pt_tdata[62:0] !== queued[0].word || pt_tlast !== queued[0].last)
            fail(edge_no, $sformatf("point %h last %b at the port, the push at edge %0d was %h last %b",
                                    pt_tdata, pt_tlast, queued[0].at, queued[0].word, queued[0].last));
          if (queued[0].alone) begin
            measure(PUSH_TO_PORT, edge_no, queued[0].at, "a point pushed into an empty queue");
          end else begin
            depth = int'(edge_no - queued[0].at);
            if (behind == 0 || depth < behind_lowest) behind_lowest = depth;
            if (behind == 0 || depth > behind_highest) behind_highest = depth;
            behind = behind + 1;
            if (depth < expected[PUSH_TO_PORT])
              fail(edge_no, $sformatf("a point pushed behind others reached the port %0d cycles after its push at edge %0d, under %s = %0d",
                                      depth, queued[0].at, constants[PUSH_TO_PORT], expected[PUSH_TO_PORT]));
          end
        end
      end

      // taken at the port
      if (pt_tvalid === 1'b1 && pt_tready === 1'b1 && queued.size() > 0) begin
        void'(queued.pop_front());
        shown = 1'b0;
      end

      // pushed
      if (push_valid === 1'b1) begin
        if (last_push == edge_no - 1 && queued.size() > 0) queued[queued.size() - 1].alone = 1'b0;
        queued.push_back('{edge_no, push_word, push_last, queued.size() == 0});
        last_push = edge_no;
      end
    end
  end

endmodule

// BINDING
// Only make point-depths compiles this file: the sign-off's bench must not reach inside the
// design, and the netlists have no point path or queue module to bind to.
bind hst_point_path hst_point_depths_path u_depths (.clk(clk), .rst_n(rst_n), .ret_valid(ret_valid),
  .ret_ready(ret_ready), .ret_last(ret_last), .ret_none(ret_none), .push_valid(push_valid),
  .push_word(push_word), .push_last(push_last));
bind hst_point_queue hst_point_depths_queue u_depths (.clk(clk), .rst_n(rst_n), .push_valid(push_valid),
  .push_word(push_word), .push_last(push_last), .pt_tvalid(pt_tvalid), .pt_tdata(pt_tdata),
  .pt_tlast(pt_tlast), .pt_tready(pt_tready));
