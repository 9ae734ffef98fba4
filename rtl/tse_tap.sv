module tse_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        rst,
  output logic        bist_request,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [19:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0E5E_1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_next;
  logic [4:0]  data_last;
  logic [31:0] data_capture;
  logic        active_tck;
  logic        done_tck;
  logic        refused_tck;
  logic        done_held;
  logic [19:0] fail_held;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // released without a synchronizer: tms is held at 1 while jtag_trst_n rises, so the next state is
  // Test-Logic-Reset whichever edge sees the release
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  always_ff @(posedge jtag_tck) begin
    if (rst)
      instruction_shift <= '0;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
  end

  // bist status from the core domain. active is high while busy or done, so the end of a run changes only done.
  tse_sync #(.WIDTH(3)) u_status_sync (
    .clk (jtag_tck),
    .rst (rst),
    .d   ({bist_refused, bist_done, bist_active}),
    .q   ({refused_tck, done_tck, active_tck})
  );

  // done and the fail flags load together at the first edge at which the synchronized done reads 1, by which time the
  // flags have settled. done clears when active falls. the flags read 0 while a run is busy and are kept from its done
  // until the next run starts.
  always_ff @(posedge jtag_tck) begin
    if (rst || !active_tck)
      done_held <= 1'b0;
    else if (done_tck)
      done_held <= 1'b1;
  end

  always_ff @(posedge jtag_tck) begin
    if (rst)
      fail_held <= '0;
    else if (active_tck && !done_held)
      fail_held <= done_tck ? bist_fail : '0;
  end

  // data registers share one shift register
  always_comb begin
    case (instruction)
      IDCODE: begin
        data_capture = IDCODE_VALUE;
        data_last = 5'd31;
      end
      MBIST_CTRL: begin
        data_capture = {31'd0, bist_request};
        data_last = 5'd0;
      end
      MBIST_STATUS: begin
        data_capture = {9'd0, fail_held, refused_tck, done_held, active_tck && !done_held};
        data_last = 5'd22;
      end
      default: begin
        data_capture = '0;
        data_last = 5'd0;
      end
    endcase
  end

  for (genvar i = 0; i < 32; i++) begin : g_data_next
    if (i == 31) begin : g_top
      assign data_next[i] = jtag_tdi;
    end else begin : g_inner
      assign data_next[i] = data_last == 5'(i) ? jtag_tdi : data_shift[i+1];
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (rst)
      data_shift <= '0;
    else if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_next;
  end

  // bist request bit, cleared by jtag_trst_n even with jtag_tck stopped so that the core aborts a run
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == MBIST_CTRL)
      bist_request <= data_shift[0];
  end

  // test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= data_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

endmodule
