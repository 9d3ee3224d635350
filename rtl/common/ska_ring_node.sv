// Register ring node with a four-phase crossing into the core clock domain.
module ska_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic       core_clk,
  input  logic       core_rst,
  output logic       cfg_valid,
  output logic       cfg_write,
  output logic [7:0] cfg_addr,
  output logic [7:0] cfg_wdata,
  input  logic [7:0] cfg_rdata
);

  // RING SIDE STATE
  logic [7:0] in_byte;
  logic [1:0] position;          // byte of the current packet held in in_byte
  logic       own_packet;        // command for this node, absorbed
  logic       take_packet;       // absorbed command that is also captured
  logic       held_write;
  logic [7:0] held_addr;
  logic [7:0] held_wdata;
  logic       request;
  logic       respond;
  logic [1:0] send_count;
  logic [7:0] response_data;
  logic       ack_ring;

  // CORE SIDE STATE
  logic       request_core;
  logic       sample;
  logic       ack;
  logic [7:0] read_data;

  // PARSE
  logic       packet_start;
  logic       command_own;
  logic       idle_node;
  logic       send_start;
  logic [7:0] pass_byte;
  logic [7:0] response_byte;

  assign packet_start = (position == 2'd0) & in_byte[7];
  assign command_own  = ~in_byte[6] & (in_byte[4:2] == 3'd0);
  assign idle_node    = ~request & ~respond & ~ack_ring;

  always_comb begin
    if (position == 2'd0) begin
      if (!in_byte[7])
        pass_byte = in_byte;
      else if (in_byte[6])
        pass_byte = in_byte;
      else if (command_own)
        pass_byte = 8'h00;
      else
        pass_byte = {in_byte[7:5], in_byte[4:2] - 3'd1, in_byte[1:0]};
    end else if (own_packet) begin
      pass_byte = 8'h00;
    end else begin
      pass_byte = in_byte;
    end
  end

  // A response goes out only in place of an idle byte between packets. With one
  // transaction outstanding at the host, no packet arrives while its bytes are sent.
  assign send_start = respond & (send_count == 2'd0) & (position == 2'd0) & ~in_byte[7];

  always_comb begin
    case (send_count)
      2'd1:    response_byte = held_addr;
      2'd2:    response_byte = response_data;
      default: response_byte = {2'b11, held_write, 5'b00000};
    endcase
  end

  // RING INPUT AND OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_byte  <= 8'h00;
      ring_out <= 8'h00;
    end else begin
      in_byte <= ring_in;
      if (send_start || send_count != 2'd0)
        ring_out <= response_byte;
      else
        ring_out <= pass_byte;
    end
  end

  // PACKET TRACKING AND REQUEST
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      position    <= 2'd0;
      own_packet  <= 1'b0;
      take_packet <= 1'b0;
      request     <= 1'b0;
      respond     <= 1'b0;
      send_count  <= 2'd0;
    end else begin
      case (position)
        2'd0: begin
          if (in_byte[7]) begin
            position    <= 2'd1;
            own_packet  <= command_own;
            take_packet <= command_own & idle_node;
          end
        end
        2'd1: begin
          position <= 2'd2;
        end
        default: begin
          position <= 2'd0;
          if (take_packet)
            request <= 1'b1;
        end
      endcase

      if (request && ack_ring) begin
        request <= 1'b0;
        respond <= 1'b1;
      end

      if (send_start)
        send_count <= 2'd1;
      else if (send_count == 2'd1)
        send_count <= 2'd2;
      else if (send_count == 2'd2) begin
        send_count <= 2'd0;
        respond    <= 1'b0;
      end
    end
  end

  // HELD COMMAND AND RESPONSE DATA
  always_ff @(posedge ring_clk) begin
    if (packet_start && command_own && idle_node)
      held_write <= in_byte[5];
    if (position == 2'd1 && take_packet)
      held_addr <= in_byte;
    if (position == 2'd2 && take_packet)
      held_wdata <= in_byte;
    if (request && ack_ring)
      response_data <= read_data;
  end

  // The acknowledge synchroniser keeps running through a ring reset, so that an
  // access still open in the core domain holds off the next command.
  ska_sync u_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (ack),
    .q  (ack_ring)
  );

  // CORE SIDE
  ska_sync u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (request),
    .q  (request_core)
  );

  // Address, data and write flag come straight from the ring side flops, which hold
  // still from before the request rises until after the acknowledge has fallen.
  assign cfg_write = held_write;
  assign cfg_addr  = held_addr;
  assign cfg_wdata = held_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
      sample    <= 1'b0;
      ack       <= 1'b0;
    end else begin
      cfg_valid <= request_core & ~ack & ~cfg_valid & ~sample;
      sample    <= cfg_valid;
      if (sample)
        ack <= 1'b1;
      else if (!request_core)
        ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sample)
      read_data <= cfg_rdata;
  end

endmodule
