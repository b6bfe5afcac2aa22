// Configuration loader that stages the committed set and writes it to the partitions.
module mlc_config_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_ack,
  input  logic         commit_pending,
  input  logic [383:0] committed_basis,
  input  logic [1:0]   committed_order,
  input  logic [15:0]  committed_offset_a,
  input  logic [15:0]  committed_offset_b,
  output logic         load_req,
  output logic         staging_new,
  output logic         configured,
  input  logic         apply,
  output logic         apply_busy,
  output logic         cfg_en,
  output logic [4:0]   cfg_addr,
  output logic [15:0]  cfg_data_a,
  output logic [15:0]  cfg_data_b
);

  // WORD INDEX
  localparam logic [4:0] BASIS_COUNT = 5'd24;
  localparam logic [4:0] ORDER_INDEX = 5'd24;
  localparam logic [4:0] OFFSET_A_INDEX = 5'd25;
  localparam logic [4:0] OFFSET_B_INDEX = 5'd26;
  localparam logic [4:0] OFFSET_WORD = 5'd25;
  localparam logic [4:0] APPLY_DONE = 5'd26;
  localparam int WORDS = 27;

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    REQUEST,
    COPY,
    CHECK
  } load_state_t;

  load_state_t       state;
  logic              load_ack_sync;
  logic              commit_pending_sync;
  logic              loaded;
  logic              load_needed;
  logic [4:0]        word;
  logic [1:0]        count;
  logic              copy_enable;
  logic              keep;
  logic [15:0]       copy_value;
  logic [15:0]       copy_word;               // capture register of the committed set
  logic [WORDS-1:0]  copy_select;             // one-hot word index of copy_word, 0 when idle
  logic [23:0][15:0] committed_words;
  logic [23:0][15:0] staging_basis;
  logic [1:0]        staging_order;
  logic [15:0]       staging_offset_a;
  logic [15:0]       staging_offset_b;
  logic              apply_start;
  logic [4:0]        apply_word;
  logic [15:0]       apply_value;

  // SYNCHRONIZERS
  mlc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_ack),
    .q     (load_ack_sync)
  );

  mlc_sync #(
    .WIDTH (1)
  ) u_pending_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_pending),
    .q     (commit_pending_sync)
  );

  // LOAD CONTROL
  assign load_needed = !loaded | commit_pending_sync;
  assign copy_enable = (state == COPY) & load_ack_sync;
  assign keep = (state == CHECK) & load_ack_sync & (count == 2'd2);

  // RELEASE counts three low samples of the acknowledge because the synchronizer shows its reset
  // value, not the acknowledge, for the first two cycles after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      load_req <= 1'b0;
      loaded <= 1'b0;
      word <= 5'd0;
      count <= 2'd0;
    end else begin
      case (state)
        RELEASE: begin
          if (load_ack_sync) begin
            count <= 2'd0;
          end else if (count == 2'd2) begin
            count <= 2'd0;
            state <= IDLE;
          end else begin
            count <= count + 2'd1;
          end
        end
        IDLE: begin
          if (load_needed && !staging_new && !apply_busy && !load_ack_sync) begin
            load_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (load_ack_sync) begin
            word <= 5'd0;
            state <= COPY;
          end
        end
        COPY: begin
          if (!load_ack_sync) begin
            load_req <= 1'b0;
            count <= 2'd0;
            state <= RELEASE;
          end else if (word == OFFSET_B_INDEX) begin
            count <= 2'd0;
            state <= CHECK;
          end else begin
            word <= word + 5'd1;
          end
        end
        CHECK: begin
          if (!load_ack_sync || keep) begin
            load_req <= 1'b0;
            count <= 2'd0;
            state <= RELEASE;
          end else begin
            count <= count + 2'd1;
          end
          if (keep) begin
            loaded <= 1'b1;
          end
        end
        default: begin
          load_req <= 1'b0;
          count <= 2'd0;
          state <= RELEASE;
        end
      endcase
    end
  end

  // COPY MUX
  assign committed_words = committed_basis;

  always_comb begin
    copy_value = 16'd0;
    case (word)
      ORDER_INDEX: copy_value[1:0] = committed_order;
      OFFSET_A_INDEX: copy_value = committed_offset_a;
      OFFSET_B_INDEX: copy_value = committed_offset_b;
      default: begin
        if (word < BASIS_COUNT) begin
          copy_value = committed_words[word];
        end
      end
    endcase
  end

  // CAPTURE REGISTER
  // A word is captured while the synchronized acknowledge is high and written to the staging
  // copy one cycle later, again only while it is high, with its index delayed as a one-hot
  // select. The last word is therefore written in the first check cycle, inside the window
  // that decides the keep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_word <= 16'd0;
      copy_select <= '0;
    end else begin
      for (int index = 0; index < WORDS; index++) begin
        copy_select[index] <= copy_enable & (word == 5'(index));
      end
      if (copy_enable) begin
        copy_word <= copy_value;
      end
    end
  end

  // STAGING COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_basis <= '0;
      staging_order <= 2'd0;
      staging_offset_a <= 16'd0;
      staging_offset_b <= 16'd0;
    end else if (load_ack_sync) begin
      for (int index = 0; index < BASIS_COUNT; index++) begin
        if (copy_select[index]) begin
          staging_basis[index] <= copy_word;
        end
      end
      if (copy_select[ORDER_INDEX]) begin
        staging_order <= copy_word[1:0];
      end
      if (copy_select[OFFSET_A_INDEX]) begin
        staging_offset_a <= copy_word;
      end
      if (copy_select[OFFSET_B_INDEX]) begin
        staging_offset_b <= copy_word;
      end
    end
  end

  // CONFIGURATION BUS
  assign apply_start = apply & staging_new & !apply_busy;

  always_comb begin
    apply_value = 16'd0;
    if (apply_word == ORDER_INDEX) begin
      apply_value[1:0] = staging_order;
    end else if (apply_word < BASIS_COUNT) begin
      apply_value = staging_basis[apply_word];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_new <= 1'b0;
      apply_busy <= 1'b0;
      apply_word <= 5'd0;
      configured <= 1'b0;
      cfg_en <= 1'b0;
      cfg_addr <= 5'd0;
      cfg_data_a <= 16'd0;
      cfg_data_b <= 16'd0;
    end else begin
      if (keep) begin
        staging_new <= 1'b1;
      end else if (apply_start) begin
        staging_new <= 1'b0;
      end
      if (apply_start) begin
        apply_busy <= 1'b1;
        apply_word <= 5'd0;
      end else if (apply_busy && apply_word == APPLY_DONE) begin
        apply_busy <= 1'b0;
        configured <= 1'b1;
        cfg_en <= 1'b0;
      end else if (apply_busy) begin
        cfg_en <= 1'b1;
        cfg_addr <= apply_word;
        cfg_data_a <= (apply_word == OFFSET_WORD) ? staging_offset_a : apply_value;
        cfg_data_b <= (apply_word == OFFSET_WORD) ? staging_offset_b : apply_value;
        apply_word <= apply_word + 5'd1;
      end
    end
  end

endmodule
