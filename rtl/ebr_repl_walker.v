module ebr_repl_walker (
  input             clk,
  input             rst_n,

  input             head_valid,
  input      [9:0]  head_first,
  input      [10:0] head_remaining,
  input             head_more,
  input             head_good,
  input             head_error,
  input      [4:0]  head_tag,
  input      [10:0] head_source,
  output            head_take,

  input             table_node,
  input             table_write,
  input      [9:0]  table_index,
  input      [63:0] table_write_data,
  output     [63:0] node_word,

  output     [3:0]  ram_ce,
  output            ram_we,
  output     [7:0]  ram_addr,
  output     [63:0] ram_wdata,
  input      [63:0] ram_rdata0,
  input      [63:0] ram_rdata1,
  input      [63:0] ram_rdata2,
  input      [63:0] ram_rdata3,

  input             room,
  input             tail_open,
  output     [4:0]  replica_tag,
  output            write0_valid,
  output     [10:0] write0_session,
  output            write0_last,
  output            write0_drop,
  output            write1_valid,
  output     [10:0] write1_session,
  output            write1_last,
  output            close_tail,
  output reg        parity_event,

  output            busy
);

  reg        read_valid;
  reg        read_marker;
  reg        read_head_error;
  reg [3:0]  read_bank;
  reg        resume;
  reg [9:0]  resume_node;
  reg [10:0] remaining;
  reg        more;
  reg [1:0]  walk_id;
  reg [4:0]  walk_tag;
  reg [10:0] walk_source;
  reg        kill;
  reg [1:0]  kill_id;

  reg        check_valid;
  reg        check_marker;
  reg        check_head_error;
  reg        check_more;
  reg [1:0]  check_id;
  reg [4:0]  check_tag;
  reg [10:0] check_source;
  reg [63:0] check_node;
  reg        skip;
  reg [1:0]  skip_id;

  reg        write_member0;
  reg        write_member1;
  reg        write_end;
  reg [10:0] write_session0;
  reg [10:0] write_session1;
  reg [10:0] write_source;
  reg [4:0]  write_tag;

  wire [9:0] node_next;
  wire       node_end;
  wire       go;
  wire       killed;
  wire       continuing;
  wire       proceed;
  wire       resume_issue;
  wire       start_ready;
  wire       start_read;
  wire [3:0] next_bank;
  wire [3:0] resume_bank;
  wire [3:0] start_bank;
  wire [3:0] table_bank;
  wire [7:0] early_node;
  wire [3:0] early_ce;
  wire [7:0] read_node;

  // node select
  // read_bank is the registered ce, so it also selects the word of a table read
  assign node_word = ({64{read_bank[0]}} & ram_rdata0)
                   | ({64{read_bank[1]}} & ram_rdata1)
                   | ({64{read_bank[2]}} & ram_rdata2)
                   | ({64{read_bank[3]}} & ram_rdata3);
  assign node_next = node_word[33:24];
  assign node_end = node_word[34];

  // issue conditions, all from flops
  // a table cycle or a nearly full replica queue stalls every node read
  assign go = ~table_node & room;
  // walk numbers have two bits because a kill can find the loop already two walks on
  assign killed = kill & (kill_id == walk_id);
  assign continuing = read_valid & more & ~killed;
  assign resume_issue = resume & go & ~killed;
  assign start_ready = head_valid & go & ~resume;
  assign start_read = start_ready & head_good;

  // walk loop: node word, end test, address mux, next read
  // only node_end and node_next arrive late, so proceed is a single gate on the end flag
  assign proceed = continuing & go & ~node_end;
  assign head_take = start_ready & ~proceed;

  assign next_bank = 4'b0001 << node_next[9:8];
  assign resume_bank = 4'b0001 << resume_node[9:8];
  assign start_bank = 4'b0001 << head_first[9:8];
  assign table_bank = 4'b0001 << table_index[9:8];

  assign early_node = table_node ? table_index[7:0] : (resume ? resume_node[7:0] : head_first[7:0]);
  assign early_ce = table_node ? table_bank : (resume ? (resume_bank & {4{resume_issue}}) : (start_bank & {4{start_read}}));

  assign read_node = proceed ? node_next[7:0] : early_node;
  assign ram_addr = read_node;
  assign ram_ce = proceed ? next_bank : early_ce;
  assign ram_we = table_node & table_write;
  assign ram_wdata = table_write_data;

  // walk state
  always @(posedge clk) begin
    if (!resume)
      resume_node <= node_next;
    if (head_take) begin
      walk_tag <= head_tag;
      walk_source <= head_source;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
      read_head_error <= 1'b0;
      read_bank <= 4'd0;
      resume <= 1'b0;
      remaining <= 11'd0;
      more <= 1'b0;
      walk_id <= 2'd0;
    end else begin
      read_valid <= proceed | resume_issue | (head_take & head_good);
      read_marker <= head_take & ~head_good;
      read_head_error <= head_take & head_error;
      read_bank <= ram_ce;
      resume <= ~killed & ~go & (resume | (continuing & ~node_end));
      if (head_take) begin
        remaining <= head_remaining;
        more <= head_more;
        walk_id <= walk_id + 2'd1;
      end else if (proceed | resume_issue) begin
        remaining <= remaining - 11'd1;
        more <= remaining != 11'd1;
      end
    end
  end

  // member check stage
  always @(posedge clk) begin
    check_marker <= read_marker;
    check_head_error <= read_head_error;
    check_more <= more;
    check_id <= walk_id;
    check_tag <= walk_tag;
    check_source <= walk_source;
    check_node <= node_word;
  end

  always @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= read_valid | read_marker;
  end

  wire live;
  wire node_item;
  wire parity_error;
  wire node_error;
  wire member0;
  wire member1;
  wire walk_end;

  // a walk whose node failed parity has up to two more reads in flight, and skip discards them
  assign live = check_valid & ~(skip & (check_id == skip_id));
  assign node_item = live & ~check_marker;
  assign parity_error = ^check_node;
  assign node_error = node_item & parity_error;
  assign member0 = node_item & ~parity_error & check_node[0] & (check_node[11:1] != check_source);
  assign member1 = node_item & ~parity_error & check_node[12] & (check_node[23:13] != check_source);
  assign walk_end = live & (check_marker | parity_error | check_node[34] | ~check_more);

  // replica write stage
  always @(posedge clk) begin
    write_session0 <= check_node[11:1];
    write_session1 <= check_node[23:13];
    write_source <= check_source;
    write_tag <= check_tag;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_member0 <= 1'b0;
      write_member1 <= 1'b0;
      write_end <= 1'b0;
    end else begin
      write_member0 <= member0;
      write_member1 <= member1;
      write_end <= walk_end;
    end
  end

  wire drop;

  // the newest replica of a walk stays open in the queue until the walk ends or another follows
  assign drop = write_end & ~tail_open & ~write_member0 & ~write_member1;
  assign replica_tag = write_tag;
  assign write0_valid = write_member0 | write_member1 | drop;
  assign write0_session = write_member0 ? write_session0 : (write_member1 ? write_session1 : write_source);
  assign write0_last = write_end & ~(write_member0 & write_member1);
  assign write0_drop = drop;
  assign write1_valid = write_member0 & write_member1;
  assign write1_session = write_session1;
  assign write1_last = write_end;
  assign close_tail = write_end & tail_open & ~write_member0 & ~write_member1;

  always @(posedge clk) begin
    if (!rst_n) begin
      kill <= 1'b0;
      kill_id <= 2'd0;
      skip <= 1'b0;
      skip_id <= 2'd0;
      parity_event <= 1'b0;
    end else begin
      kill <= node_error;
      kill_id <= check_id;
      if (node_error) begin
        skip <= 1'b1;
        skip_id <= check_id;
      end else if (check_valid & (check_id != skip_id)) begin
        skip <= 1'b0;
      end
      parity_event <= node_error | (live & check_marker & check_head_error);
    end
  end

  assign busy = read_valid | read_marker | resume | check_valid | write_member0 | write_member1 | write_end;

endmodule
