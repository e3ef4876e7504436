// Toggle handshake from the AXI slave into core_clk and the host side of core state.
module config_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_exchange_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bridge_rst_n,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [1:0]  request_strobe,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  input  logic        status_running,
  input  logic        status_idle,
  input  logic        status_lanes_running,
  input  logic        status_underflow,
  input  logic [15:0] frame_number,
  input  logic [9:0]  queue_head,
  input  logic [9:0]  queue_commit,
  output logic        commit_write,
  output logic [9:0]  commit_value,
  output logic        underflow_clear,

  output logic        state_host_request,
  output logic        state_host_write,
  output logic [5:0]  state_host_address,
  output logic [63:0] state_host_write_data,
  input  logic        state_host_done,
  input  logic [63:0] state_host_read_data,

  output logic        queue_host_request,
  output logic        queue_host_write,
  output logic [8:0]  queue_host_address,
  output logic [63:0] queue_host_write_data,
  input  logic        queue_host_done,
  input  logic [63:0] queue_host_read_data,

  output logic [3:0]  host_valid,
  output logic        host_tag,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic [3:0]  host_ack,
  input  logic [3:0]  host_ack_tag,
  input  logic [31:0] host_rdata [4]
);

  // Registers that cross between the two clocks; every one is held for at least one cfg period
  logic        request_toggle;       // cfg
  logic        acknowledge_toggle;   // core
  logic        core_active;          // core
  logic        answer_error;         // core
  logic [31:0] answer_data;          // core

  // CFG SIDE
  // While the core side is in reset the request toggle is held at its reset value, so both
  // toggles start equal when the core side comes out of reset.
  logic waiting;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_exchange_rst_n || !core_active) begin
      request_toggle <= 1'b0;
    end else if (request_valid) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      waiting <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_read_data <= '0;
    end else begin
      response_valid <= 1'b0;
      if (request_valid) begin
        if (core_active) begin
          waiting <= 1'b1;
        end else begin
          response_valid <= 1'b1;
          response_error <= 1'b1;
          response_read_data <= '0;
        end
      end else if (waiting && !core_active) begin
        waiting <= 1'b0;
        response_valid <= 1'b1;
        response_error <= 1'b1;
        response_read_data <= '0;
      end else if (waiting && acknowledge_toggle == request_toggle) begin
        waiting <= 1'b0;
        response_valid <= 1'b1;
        response_error <= answer_error;
        response_read_data <= answer_data;
      end
    end
  end

  // CORE SIDE DECODE
  localparam logic [13:0] STATUS_WORD          = 14'h0001;
  localparam logic [13:0] FRAME_COUNT_WORD     = 14'h0003;
  localparam logic [13:0] QUEUE_HEAD_WORD      = 14'h0004;
  localparam logic [13:0] QUEUE_COMMIT_WORD    = 14'h0005;
  localparam logic [13:0] UNDERFLOW_CLEAR_WORD = 14'h0006;

  logic [13:0] word;
  logic        state_window;
  logic        queue_window;
  logic        template_window;
  logic        element_status_window;
  logic        high_half;
  logic [1:0]  element;
  logic [9:0]  element_address;

  assign word = request_address;
  assign state_window = request_address[15:9] == 7'h08;
  assign queue_window = request_address[15:12] == 4'h2;
  assign template_window = request_address[15:13] == 3'b010;
  assign element_status_window = request_address[15:4] == 12'h600;
  assign high_half = request_address[2];
  assign element = template_window ? request_address[12:11] : request_address[3:2];
  assign element_address = template_window ? {1'b0, request_address[10:2]} : 10'h200;

  // Commit checks
  logic [9:0] commit_candidate;
  logic [9:0] candidate_from_head;
  logic [9:0] candidate_from_commit;
  logic       commit_allowed;

  assign commit_candidate[7:0] = request_strobe[0] ? request_write_data[7:0] : queue_commit[7:0];
  assign commit_candidate[9:8] = request_strobe[1] ? request_write_data[9:8] : queue_commit[9:8];
  assign candidate_from_head = commit_candidate - queue_head;
  assign candidate_from_commit = commit_candidate - queue_commit;
  assign commit_allowed = candidate_from_head <= 10'd512 && candidate_from_commit <= candidate_from_head;

  // An entry is committed if it lies less than (commit - head) entries past the head
  logic [8:0] entry_offset;
  logic [9:0] committed_count;
  logic       entry_committed;

  assign entry_offset = request_address[11:3] - queue_head[8:0];
  assign committed_count = queue_commit - queue_head;
  assign entry_committed = {1'b0, entry_offset} < committed_count;

  // Status read
  logic [31:0] status_word;

  assign status_word = {27'd0, queue_head == queue_commit, status_underflow, status_lanes_running,
                        status_idle, status_running};

  // CORE SIDE SEQUENCE
  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_STATE,
    BRIDGE_QUEUE,
    BRIDGE_ELEMENT_ISSUE,
    BRIDGE_ELEMENT_WAIT
  } bridge_state_t;

  bridge_state_t state;
  logic          request_seen;
  logic          new_request;
  logic [31:0]   write_hold;
  logic [31:0]   read_hold;
  logic          element_outstanding;
  logic          element_issue;
  logic          element_answered;
  logic [1:0]    outstanding_element;

  assign new_request = request_toggle != request_seen;
  assign element_issue = state == BRIDGE_ELEMENT_ISSUE && !element_outstanding;

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      state <= BRIDGE_IDLE;
      core_active <= 1'b0;
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
      write_hold <= '0;
      read_hold <= '0;
      state_host_request <= 1'b0;
      queue_host_request <= 1'b0;
      commit_write <= 1'b0;
      commit_value <= '0;
      underflow_clear <= 1'b0;
    end else begin
      core_active <= 1'b1;
      commit_write <= 1'b0;
      underflow_clear <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (new_request) begin
            request_seen <= request_toggle;
            answer_error <= 1'b0;
            answer_data <= '0;
            if (state_window || queue_window) begin
              if (request_write && queue_window && entry_committed) begin
                answer_error <= 1'b1;
                acknowledge_toggle <= request_toggle;
              end else if (request_write && !high_half) begin
                write_hold <= request_write_data;
                acknowledge_toggle <= request_toggle;
              end else if (!request_write && high_half) begin
                answer_data <= read_hold;
                acknowledge_toggle <= request_toggle;
              end else if (state_window) begin
                state_host_request <= 1'b1;
                state <= BRIDGE_STATE;
              end else begin
                queue_host_request <= 1'b1;
                state <= BRIDGE_QUEUE;
              end
            end else if (template_window || element_status_window) begin
              if (request_write && element_status_window) begin
                acknowledge_toggle <= request_toggle;
              end else begin
                state <= BRIDGE_ELEMENT_ISSUE;
              end
            end else begin
              acknowledge_toggle <= request_toggle;
              if (request_write) begin
                if (word == QUEUE_COMMIT_WORD) begin
                  answer_error <= !commit_allowed;
                  commit_write <= commit_allowed;
                  commit_value <= commit_candidate;
                end
                if (word == UNDERFLOW_CLEAR_WORD) begin
                  underflow_clear <= request_strobe[0] && request_write_data[0];
                end
              end else begin
                case (word)
                  STATUS_WORD:       answer_data <= status_word;
                  FRAME_COUNT_WORD:  answer_data <= {16'd0, frame_number};
                  QUEUE_HEAD_WORD:   answer_data <= {22'd0, queue_head};
                  QUEUE_COMMIT_WORD: answer_data <= {22'd0, queue_commit};
                  default:           answer_data <= '0;
                endcase
              end
            end
          end
        end
        BRIDGE_STATE: begin
          if (state_host_done) begin
            state_host_request <= 1'b0;
            answer_data <= state_host_read_data[31:0];
            if (!request_write) begin
              read_hold <= state_host_read_data[63:32];
            end
            acknowledge_toggle <= request_seen;
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_QUEUE: begin
          if (queue_host_done) begin
            queue_host_request <= 1'b0;
            answer_data <= queue_host_read_data[31:0];
            if (!request_write) begin
              read_hold <= queue_host_read_data[63:32];
            end
            acknowledge_toggle <= request_seen;
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_ELEMENT_ISSUE: begin
          if (element_issue) begin
            state <= BRIDGE_ELEMENT_WAIT;
          end
        end
        BRIDGE_ELEMENT_WAIT: begin
          if (element_answered) begin
            answer_data <= request_write ? 32'd0 : host_rdata[outstanding_element];
            acknowledge_toggle <= request_seen;
            state <= BRIDGE_IDLE;
          end
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // The request fields stay stable until the answer, so memory requests take them directly
  assign state_host_write = request_write;
  assign state_host_address = request_address[8:3];
  assign state_host_write_data = {request_write_data, write_hold};
  assign queue_host_write = request_write;
  assign queue_host_address = request_address[11:3];
  assign queue_host_write_data = {request_write_data, write_hold};

  // ELEMENT REQUESTS
  // Only a core reset clears the outstanding flag: an answer still due after a cfg reset is
  // taken and dropped before the next request goes out.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      element_outstanding <= 1'b0;
      outstanding_element <= '0;
      host_tag <= 1'b0;
      host_valid <= '0;
    end else begin
      host_valid <= '0;
      if (element_issue) begin
        element_outstanding <= 1'b1;
        outstanding_element <= element;
        host_tag <= !host_tag;
        host_valid[element] <= 1'b1;
      end else if (element_answered) begin
        element_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (element_issue) begin
      host_write <= request_write;
      host_addr <= element_address;
      host_wdata <= request_write_data;
    end
  end

  assign element_answered = element_outstanding && host_ack[outstanding_element]
                            && host_ack_tag[outstanding_element] == host_tag;

endmodule
