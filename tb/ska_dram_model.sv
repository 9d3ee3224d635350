module ska_dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [31:0]  cmd_addr,
  input  logic [7:0]   cmd_tag,
  input  logic [127:0] cmd_data,
  output logic         cmd_credit,
  output logic         fill_valid,
  output logic [7:0]   fill_tag,
  output logic [127:0] fill_data
);

  import ska_ref_pkg::*;

  typedef struct {
    longint     cycle;
    bit         write;
    line_t      line;
    bit [7:0]   tag;
    bit [127:0] data;
  } command_t;

  typedef struct {
    bit [7:0]   tag;
    line_t      line;
    bit [127:0] data;
    longint     ready;
  } fill_t;

  // SETTINGS
  bit [31:0] base            = 32'h0;
  int        initial_credits = 24;
  int        credit_start    = 0;   // idle cycles after a release before the first credit
  int        fill_min        = 6;
  int        fill_max        = 30;
  int        write_min       = 2;
  int        write_max       = 12;
  bit        hold_all        = 0;
  bit        withhold        = 0;
  int        let_through     = 0;   // credits still returned while withheld
  bit        check_data      = 1;
  bit        held_lines [line_t];
  ska_ref_model model = null;
  ska_rng       rng = new(64'd7001);

  // STATE
  command_t log_q [$];
  line_t    returned_q [$];
  fill_t    pending [$];
  longint   credit_due [$];
  int       given = 0;
  int       used = 0;
  int       initial_left = 0;
  int       since_release = 0;
  int       in_reset = 0;
  int       fills_issued = 0;
  int       writes_issued = 0;
  longint   cycle = 0;

  // The registered outputs are gated by the reset input itself, so that no
  // credit or fill is seen at an edge where core reset is applied, and the
  // first credit is on the port as soon as the reset input rises.
  logic credit_q = 1'b0;
  logic fill_q   = 1'b0;

  assign cmd_credit = credit_q & rst_n;
  assign fill_valid = fill_q & rst_n;

  initial begin
    fill_tag  = 8'h0;
    fill_data = '0;
  end

  function automatic int held();
    return given - used;
  endfunction

  function automatic int fills_pending();
    return pending.size();
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && credit_due.size() == 0 && initial_left == 0;
  endfunction

  function automatic int count(bit write, line_t l);
    int n;
    n = 0;
    foreach (log_q[i])
      if (log_q[i].write == write && log_q[i].line == l)
        n++;
    return n;
  endfunction

  function automatic int position(bit write, line_t l);
    foreach (log_q[i])
      if (log_q[i].write == write && log_q[i].line == l)
        return i;
    return -1;
  endfunction

  function automatic bit [127:0] clear_top_bits(bit [127:0] data);
    for (int k = 0; k < 16; k++)
      data[8*k+7] = 1'b0;
    return data;
  endfunction

  // COMMANDS
  function automatic void take_command();
    bit [31:0] offset;
    line_t     l;
    command_t  c;
    offset = cmd_addr - base;
    l = offset[27:0];
    if (offset[31:28] != 4'h0)
      fail($sformatf("command address %08h is below BASE %08h or past the key region", cmd_addr, base));
    if (cmd_tag[7:6] != l[1:0])
      fail($sformatf("command tag %02h names slice %0d for line %07h of slice %0d",
                     cmd_tag, cmd_tag[7:6], l, l[1:0]));
    if (used >= given)
      fail("command issued without a credit");
    used++;
    if (cmd_write) begin
      foreach (pending[i])
        if (pending[i].line == l)
          fail($sformatf("write-back of line %07h while its fill is outstanding", l));
      if (check_data && model != null)
        model.check_writeback(l, cmd_data);
      region_lines[l] = clear_top_bits(cmd_data);
      writes_issued++;
      credit_due.push_back(cycle + rng.range(write_min, write_max));
    end else begin
      foreach (pending[i]) begin
        if (pending[i].line == l)
          fail($sformatf("second fill of line %07h while one is outstanding", l));
        if (pending[i].tag == cmd_tag)
          fail($sformatf("fill tag %02h reused while outstanding", cmd_tag));
      end
      pending.push_back('{cmd_tag, l, region_line(l), cycle + rng.range(fill_min, fill_max)});
      fills_issued++;
    end
    c.cycle = cycle;
    c.write = cmd_write;
    c.line = l;
    c.tag = cmd_tag;
    c.data = cmd_data;
    log_q.push_back(c);
  endfunction

  // Bit 7 of each byte is junk on a fill, since the cache must ignore it.
  function automatic bit [127:0] junk_top_bits(bit [127:0] data);
    bit [31:0] r;
    r = rng.next();
    for (int k = 0; k < 16; k++)
      data[8*k+7] = r[k];
    return data;
  endfunction

  function automatic bit [127:0] noise();
    return {rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  // PORT
  always @(posedge clk) begin
    bit pulse;
    int pick;
    int eligible [$];
    cycle++;
    pulse = 0;
    if (!rst_n) begin
      if (in_reset == 0) begin
        pending.delete();
        credit_due.delete();
      end
      in_reset++;
      if (cmd_valid)
        fail("dram_cmd_valid during core reset");
      given = 0;
      used = 0;
      initial_left = initial_credits;
      since_release = 0;
      fill_q    <= 1'b0;
      fill_tag  <= rng.next();
      fill_data <= noise();
    end else begin
      in_reset = 0;
      since_release++;
      if (cmd_valid)
        take_command();

      // fills, in any order once due
      eligible.delete();
      foreach (pending[i])
        if (pending[i].ready <= cycle && !hold_all && !held_lines.exists(pending[i].line))
          eligible.push_back(i);
      if (eligible.size() > 0) begin
        pick = eligible[rng.range(0, eligible.size() - 1)];
        fill_q    <= 1'b1;
        fill_tag  <= pending[pick].tag;
        fill_data <= junk_top_bits(pending[pick].data);
        credit_due.push_back(cycle + rng.range(0, 3));
        returned_q.push_back(pending[pick].line);
        pending.delete(pick);
      end else begin
        fill_q    <= 1'b0;
        fill_tag  <= rng.next();
        fill_data <= noise();
      end
    end

    // credits, one a cycle
    // The pulse set here is sampled at the next edge. Set in the last cycle of
    // a reset, it is the credit of the first cycle after the release.
    if (since_release >= credit_start && initial_left > 0) begin
      pulse = 1;
      initial_left--;
    end else if (rst_n && (!withhold || let_through > 0)) begin
      for (int i = 0; i < credit_due.size(); i++)
        if (credit_due[i] <= cycle) begin
          pulse = 1;
          credit_due.delete(i);
          break;
        end
      if (pulse && withhold)
        let_through--;
    end
    if (pulse)
      given++;
    credit_q <= pulse;
  end

endmodule
