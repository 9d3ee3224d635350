// Front end with the request port register, the slice queues, dispatch and req_ready.
module ska_front_end
  import ska_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // REQUEST PORT
  input  logic             req_valid,
  input  logic [47:0]      req_data,
  output logic             req_ready,
  input  logic             hold,            // a reset input is low

  // READY CONDITIONS
  input  logic             enable,
  input  logic             ring_reset,
  input  logic [3:0]       slice_init_done,
  output logic             all_initialised,
  input  logic             reserve_ok,

  // RANGE SET
  output logic             range_start,
  output logic [5:0]       range_tag,
  output logic [6:0]       range_key,
  output logic [23:0]      range_block,      // f[31:8]
  input  logic             range_busy,
  output logic             queues_empty,

  // SEQUENCER OPS
  input  logic [3:0]       lineset_valid,
  input  logic [3:0][25:0] lineset_line,
  input  logic [6:0]       lineset_key,
  output logic [3:0]       lineset_take,
  input  logic [3:0]       copy_valid,
  input  logic [3:0][7:0]  copy_set,
  output logic [3:0]       copy_take,
  input  logic [3:0]       scrub_valid,
  input  logic [7:0]       scrub_set,
  input  logic [1:0]       scrub_way,
  output logic             scrub_take,

  // SLICE REQUEST PORTS
  output logic [3:0]       slice_req_valid,
  output logic [3:0][3:0]  slice_req_op,
  output logic [3:0][5:0]  slice_req_tag,
  output logic [3:0][6:0]  slice_req_key,
  output logic [3:0][25:0] slice_req_line,
  output logic [3:0][3:0]  slice_req_index,
  input  logic [3:0]       slice_req_ready,
  input  logic [3:0]       credit_return,
  output logic [3:0]       request_take
);

  // PORT REGISTER
  logic        port_valid;
  logic [47:0] port_data;
  logic [2:0]  port_op;
  logic        port_range;
  logic [45:0] port_entry;
  logic [3:0]  port_for;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= req_valid & req_ready;
  end

  always_ff @(posedge clk) begin
    port_data <= req_data;
  end

  assign port_op     = port_data[47:45];
  assign port_range  = port_valid & (port_op == OP_RANGE);
  assign port_entry  = {port_data[47:32], port_data[31:6], port_data[3:0]};

  assign range_start = port_range;
  assign range_tag   = port_data[44:39];
  assign range_key   = port_data[38:32];
  assign range_block = port_data[31:8];

  // SLOT PHASE
  // Slices register core_rst at their pins, so they arbitrate in the odd cycles counted
  // from the first cycle in which rst is low here. The even cycles are dispatch cycles.
  logic dispatch_cycle;

  always_ff @(posedge clk) begin
    if (rst)
      dispatch_cycle <= 1'b0;
    else
      dispatch_cycle <= ~dispatch_cycle;
  end

  // SLICE STATE
  logic [3:0]      init_q;
  logic [3:0][5:0] credits;
  logic [3:0]      credit_ok;

  always_ff @(posedge clk) begin
    if (rst)
      init_q <= 4'd0;
    else
      init_q <= slice_init_done;
  end

  assign all_initialised = &init_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst)
        credits[i] <= 6'(REQ_CREDITS);
      else
        credits[i] <= credits[i] - {5'd0, request_take[i]} + {5'd0, credit_return[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      credit_ok[i] = (credits[i] != 6'd0);
  end

  // QUEUES
  logic [3:0][45:0] head;
  logic [3:0][3:0]  queue_count;
  logic [3:0]       queue_push;
  logic [3:0]       queue_take;
  logic [3:0]       straight_take;

  for (genvar g = 0; g < 4; g++) begin : g_queue
    assign port_for[g]   = port_valid & (port_op != OP_RANGE) & (port_data[5:4] == 2'(g));
    assign queue_push[g] = port_for[g] & ~straight_take[g];

    ska_request_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (queue_push[g]),
      .push_entry(port_entry),
      .pop       (queue_take[g]),
      .head      (head[g]),
      .count     (queue_count[g])
    );
  end

  assign queues_empty = (queue_count == '0);

  // DISPATCH DECISIONS
  // Decided in the slot cycle for the dispatch cycle that follows. No op is taken in a
  // slot cycle, and the state seen here only grows by the port register's push.
  logic [3:0] pick_lineset;
  logic [3:0] pick_copy;
  logic [3:0] pick_scrub;
  logic [3:0] pick_queue;
  logic [3:0] pick_straight;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || dispatch_cycle) begin
        pick_lineset[i]  <= 1'b0;
        pick_copy[i]     <= 1'b0;
        pick_scrub[i]    <= 1'b0;
        pick_queue[i]    <= 1'b0;
        pick_straight[i] <= 1'b0;
      end else begin
        pick_lineset[i]  <= init_q[i] & lineset_valid[i];
        pick_copy[i]     <= init_q[i] & ~lineset_valid[i] & copy_valid[i];
        pick_scrub[i]    <= init_q[i] & ~lineset_valid[i] & ~copy_valid[i] & scrub_valid[i];
        pick_queue[i]    <= init_q[i] & ~lineset_valid[i] & ~copy_valid[i] & ~scrub_valid[i]
                          & credit_ok[i] & reserve_ok
                          & ((queue_count[i] != 4'd0) | port_for[i]);
        pick_straight[i] <= init_q[i] & ~lineset_valid[i] & ~copy_valid[i] & ~scrub_valid[i]
                          & credit_ok[i] & reserve_ok
                          & (queue_count[i] == 4'd0) & ~port_for[i];
      end
    end
  end

  // DISPATCH
  assign lineset_take  = pick_lineset & slice_req_ready;
  assign copy_take     = pick_copy & slice_req_ready;
  assign scrub_take    = |(pick_scrub & slice_req_ready);
  assign queue_take    = pick_queue & slice_req_ready;
  assign straight_take = pick_straight & port_for & slice_req_ready;
  assign request_take  = queue_take | straight_take;

  assign slice_req_valid = (pick_lineset | pick_copy | pick_scrub | pick_queue | (pick_straight & port_for))
                         & slice_req_ready;

  for (genvar g = 0; g < 4; g++) begin : g_dispatch
    assign slice_req_op[g]    = ({4{pick_lineset[g]}}  & SOP_LINESET)
                              | ({4{pick_copy[g]}}     & SOP_COPY)
                              | ({4{pick_scrub[g]}}    & SOP_SCRUB)
                              | ({4{pick_queue[g]}}    & {1'b0, head[g][45:43]})
                              | ({4{pick_straight[g]}} & {1'b0, port_entry[45:43]});
    assign slice_req_tag[g]   = ({6{pick_queue[g]}}    & head[g][42:37])
                              | ({6{pick_straight[g]}} & port_entry[42:37]);
    assign slice_req_key[g]   = ({7{pick_lineset[g]}}  & lineset_key)
                              | ({7{pick_scrub[g]}}    & {5'd0, scrub_way})
                              | ({7{pick_queue[g]}}    & head[g][36:30])
                              | ({7{pick_straight[g]}} & port_entry[36:30]);
    assign slice_req_line[g]  = ({26{pick_lineset[g]}}  & lineset_line[g])
                              | ({26{pick_copy[g]}}     & {18'd0, copy_set[g]})
                              | ({26{pick_scrub[g]}}    & {18'd0, scrub_set})
                              | ({26{pick_queue[g]}}    & head[g][29:4])
                              | ({26{pick_straight[g]}} & port_entry[29:4]);
    assign slice_req_index[g] = ({4{pick_queue[g]}}    & head[g][3:0])
                              | ({4{pick_straight[g]}} & port_entry[3:0]);
  end

  // REQUEST READY
  // The op bits at the pins feed req_ready directly, because req_ready must already be
  // low in the cycle after a range set is accepted.
  logic [3:0] queue_room;
  logic       accept_range;
  logic       ready_next;

  always_comb begin
    for (int i = 0; i < 4; i++)
      queue_room[i] = ({1'b0, queue_count[i]} + {4'd0, port_for[i]}) <= 5'(QUEUE_DEPTH - 2);
  end

  assign accept_range = req_valid & req_ready & (req_data[47:45] == OP_RANGE);
  assign ready_next   = (&queue_room) & reserve_ok & all_initialised & enable & ~ring_reset
                      & ~range_busy & ~port_range & ~accept_range;

  logic ready_register;

  always_ff @(posedge clk) begin
    if (rst)
      ready_register <= 1'b0;
    else
      ready_register <= ready_next;
  end

  assign req_ready = ready_register & ~hold;

endmodule
