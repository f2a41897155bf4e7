module ebr_repl_replica_queue (
  input             clk,
  input             rst_n,

  input      [4:0]  write_tag,
  input             write0_valid,
  input      [10:0] write0_session,
  input             write0_last,
  input             write0_drop,
  input             write1_valid,
  input      [10:0] write1_session,
  input             write1_last,
  input             close_tail,
  output            room,
  output reg        tail_open,

  output reg        rep_valid,
  output reg [4:0]  rep_tag,
  output reg [10:0] rep_session,
  output reg        rep_last,
  output reg        rep_drop,
  input             rep_credit,

  output            busy
);

  reg [10:0] entry_session [0:15];
  reg [4:0]  entry_tag [0:15];
  reg [15:0] entry_last;
  reg [15:0] entry_drop;
  reg [3:0]  read_pointer;
  reg [3:0]  write_pointer;
  reg [4:0]  count;
  reg [3:0]  credits;
  reg        credit_return;

  wire [3:0] second_pointer;
  wire [3:0] tail_pointer;
  wire [4:0] added;
  wire       ready;
  wire       send;

  assign second_pointer = write_pointer + 4'd1;
  assign tail_pointer = write_pointer - 4'd1;
  assign added = {4'd0, write0_valid} + {4'd0, write1_valid};

  // up to eight entries can be on their way from the walker (write and check stages, node read, new read)
  assign room = count <= 5'd8;

  // an open tail is the newest replica of a walk still in progress
  assign ready = (count > 5'd1) | ((count == 5'd1) & ~tail_open);
  assign send = ready & (credits != 4'd0);

  always @(posedge clk) begin
    if (write0_valid) begin
      entry_session[write_pointer] <= write0_session;
      entry_tag[write_pointer] <= write_tag;
    end
    if (write1_valid) begin
      entry_session[second_pointer] <= write1_session;
      entry_tag[second_pointer] <= write_tag;
    end
    if (write0_valid) begin
      entry_last[write_pointer] <= write0_last;
      entry_drop[write_pointer] <= write0_drop;
    end
    if (write1_valid) begin
      entry_last[second_pointer] <= write1_last;
      entry_drop[second_pointer] <= 1'b0;
    end
    if (close_tail)
      entry_last[tail_pointer] <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
      tail_open <= 1'b0;
    end else begin
      write_pointer <= write_pointer + added[3:0];
      if (send)
        read_pointer <= read_pointer + 4'd1;
      count <= count + added - {4'd0, send};
      if (close_tail)
        tail_open <= 1'b0;
      else if (write1_valid)
        tail_open <= ~write1_last;
      else if (write0_valid)
        tail_open <= ~write0_last;
    end
  end

  // output register and credits
  always @(posedge clk) begin
    credit_return <= rep_credit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_tag <= 5'd0;
      rep_session <= 11'd0;
      rep_last <= 1'b0;
      rep_drop <= 1'b0;
      credits <= 4'd8;
    end else begin
      rep_valid <= send;
      if (send) begin
        rep_tag <= entry_tag[read_pointer];
        rep_session <= entry_session[read_pointer];
        rep_last <= entry_last[read_pointer];
        rep_drop <= entry_drop[read_pointer];
      end
      credits <= credits - {3'd0, send} + {3'd0, credit_return};
    end
  end

  assign busy = (count != 5'd0) | rep_valid | credit_return;

endmodule
