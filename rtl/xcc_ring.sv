// ============================================================================
// xcc_ring.sv : register ring node
// ============================================================================

module xcc_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_bop,
  input  logic         ring_in_eop,
  input  logic         ring_in_val,
  output logic         ring_in_ret,

  output logic [7:0]   ring_out_data,
  output logic         ring_out_bop,
  output logic         ring_out_eop,
  output logic         ring_out_val,
  input  logic         ring_out_ret,

  output logic         cmd_toggle,
  output logic         cmd_write,
  output logic [7:0]   cmd_addr,
  output logic [31:0]  cmd_wdata,
  input  logic         ans_toggle,
  input  logic [7:0]   ans_code,
  input  logic [31:0]  ans_rdata
);

  localparam logic [7:0] NODE_ID       = 8'h58;
  localparam logic [7:0] COMMAND_READ  = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] CODE_READ     = 8'h81;
  localparam logic [7:0] CODE_NONE     = 8'h8f;

  localparam int         DEPTH         = 4;
  localparam logic [2:0] CREDITS       = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    RECEIVE,
    ISSUE,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;

  logic        pop;
  logic        send;
  logic        can_send;
  logic [2:0]  credits;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic [DEPTH-1:0][9:0] buffer;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            buffered;
  logic                  head_valid;
  logic [7:0]            head_data;
  logic                  head_bop;
  logic                  head_eop;

  always_ff @(posedge clk) begin
    if (ring_in_val) begin
      buffer[write_index] <= {ring_in_bop, ring_in_eop, ring_in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      buffered    <= '0;
      ring_in_ret <= 1'b0;
    end else begin
      if (ring_in_val) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      buffered    <= buffered + {2'b00, ring_in_val} - {2'b00, pop};
      ring_in_ret <= pop;
    end
  end

  assign head_valid = buffered != '0;
  assign head_bop   = buffer[read_index][9];
  assign head_eop   = buffer[read_index][8];
  assign head_data  = buffer[read_index][7:0];

  // ==========================================================================
  // Flit control
  // ==========================================================================

  // Nothing leaves the buffer while the core domain is in reset, so no credit
  // goes back upstream until both domains are out of reset.
  logic        take;
  logic        for_node;
  logic [3:0]  flit_index;
  logic        command_read;
  logic        well_formed;
  logic [7:0]  source;
  logic [2:0]  answer_index;
  logic [7:0]  answer_code;
  logic [31:0] answer_data;
  logic        answer_last;
  logic [9:0]  answer_flit;

  assign take     = head_valid & ~core_in_reset;
  assign for_node = head_data == NODE_ID;
  assign can_send = credits != '0;

  always_comb begin
    pop  = 1'b0;
    send = 1'b0;
    case (state)
      IDLE: begin
        if (take & (~head_bop | for_node)) begin
          pop = 1'b1;
        end else if (take & can_send) begin
          pop  = 1'b1;
          send = 1'b1;
        end
      end
      FORWARD: begin
        pop  = take & can_send;
        send = take & can_send;
      end
      RECEIVE: begin
        pop = take;
      end
      ANSWER: begin
        send = can_send;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  assign well_formed = (command_read & (flit_index == 4'd3)) | (cmd_write & (flit_index == 4'd7));
  assign answer_last = (answer_index == 3'd7) | ((answer_index == 3'd3) & (answer_code != CODE_READ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      cmd_toggle   <= 1'b0;
      answer_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pop & head_bop & ~head_eop) begin
            state <= send ? FORWARD : RECEIVE;
          end
        end
        FORWARD: begin
          if (pop & head_eop) begin
            state <= IDLE;
          end
        end
        RECEIVE: begin
          if (pop & head_eop) begin
            state <= well_formed ? ISSUE : ANSWER;
          end
        end
        ISSUE: begin
          if (~core_in_reset & (ans_toggle == cmd_toggle)) begin
            cmd_toggle <= ~cmd_toggle;
            state      <= WAIT;
          end
        end
        // The core side answers every command that it receives, with code
        // 0x00 for one dropped by its reset, so the node waits here for that
        // answer even through a core reset.
        WAIT: begin
          if (ans_toggle == cmd_toggle) begin
            state <= ans_code[7] ? ANSWER : IDLE;
          end
        end
        ANSWER: begin
          if (send & answer_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (send & (state == ANSWER)) begin
        answer_index <= answer_last ? 3'd0 : answer_index + 3'd1;
      end
    end
  end

  // Command fields change only while no command is waiting in the core domain
  always_ff @(posedge clk) begin
    if ((state == IDLE) & pop & head_bop & for_node) begin
      flit_index   <= 4'd1;
      command_read <= 1'b0;
      cmd_write    <= 1'b0;
      cmd_addr     <= 8'h00;
    end else if ((state == RECEIVE) & pop) begin
      if (flit_index != 4'd8) begin
        flit_index <= flit_index + 4'd1;
      end
      case (flit_index)
        4'd1:    source                <= head_data;
        4'd2:    command_read          <= head_data == COMMAND_READ;
        4'd3:    cmd_addr              <= head_data;
        4'd4:    cmd_wdata[7:0]        <= head_data;
        4'd5:    cmd_wdata[15:8]       <= head_data;
        4'd6:    cmd_wdata[23:16]      <= head_data;
        4'd7:    cmd_wdata[31:24]      <= head_data;
        default: begin
        end
      endcase
      if (flit_index == 4'd2) begin
        cmd_write <= head_data == COMMAND_WRITE;
      end
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  // Malformed packets are answered here. Otherwise the answer is captured one
  // ring cycle after the synchronized toggle shows it, so the held core
  // registers have settled for at least a full ring cycle.
  always_ff @(posedge clk) begin
    if ((state == RECEIVE) & pop & head_eop) begin
      answer_code <= CODE_NONE;
    end else if ((state == WAIT) & (ans_toggle == cmd_toggle)) begin
      answer_code <= ans_code;
      answer_data <= ans_rdata;
    end
  end

  always_comb begin
    case (answer_index)
      3'd0:    answer_flit = {1'b1, 1'b0, source};
      3'd1:    answer_flit = {1'b0, 1'b0, NODE_ID};
      3'd2:    answer_flit = {1'b0, 1'b0, answer_code};
      3'd3:    answer_flit = {1'b0, answer_code != CODE_READ, cmd_addr};
      3'd4:    answer_flit = {1'b0, 1'b0, answer_data[7:0]};
      3'd5:    answer_flit = {1'b0, 1'b0, answer_data[15:8]};
      3'd6:    answer_flit = {1'b0, 1'b0, answer_data[23:16]};
      default: answer_flit = {1'b0, 1'b1, answer_data[31:24]};
    endcase
  end

  // ==========================================================================
  // Output link and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_val <= 1'b0;
      credits      <= CREDITS;
    end else begin
      ring_out_val <= send;
      credits      <= credits - {2'b00, send} + {2'b00, ring_out_ret};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (state == ANSWER) begin
        {ring_out_bop, ring_out_eop, ring_out_data} <= answer_flit;
      end else begin
        {ring_out_bop, ring_out_eop, ring_out_data} <= {head_bop, head_eop, head_data};
      end
    end
  end

endmodule
