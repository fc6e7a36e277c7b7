// Command packet decode, configuration registers and the rsp output register.
// cmd_ready is a single-cycle pulse, so the pin register holds at most one
// packet and the decode needs no skid entry. A packet that owes a block, a BIST
// result or a response keeps cmd_ready low until that work is finished and the
// window words held back behind it have left the skid buffer.
module ibc_cmd_decode
  import ibc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        run,
  input  logic                        test_mode,

  // command port
  input  logic                        cmd_valid,
  input  logic [CMD_BITS-1:0]         cmd_data,
  output logic                        cmd_ready,

  // response port
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [RSP_BITS-1:0]         rsp_data,

  // accepted packet
  output logic [59:24]                packet_fields,
  output logic                        row_start,
  output logic                        packet_tm,
  output logic                        packet_bc,
  output logic                        packet_non_ibc,
  output logic                        packet_ctu,
  output logic                        packet_map_set,
  output logic                        packet_map_clear,
  output logic                        packet_bist,

  // unit status
  input  logic                        block_done,
  input  logic [REG_BITS-1:0]         block_count,
  input  logic                        bist_result_valid,
  input  logic [BIST_RESULT_BITS-1:0] bist_result,
  input  logic                        words_held,
  output logic [VEC_Y_BITS+VEC_X_BITS-1:0] tm_default,
  output logic                        rsp_empty
);

  localparam logic [3:0] OP_TM_BLOCK = 4'h1;
  localparam logic [3:0] OP_BC_BLOCK = 4'h2;
  localparam logic [3:0] OP_NON_IBC = 4'h3;
  localparam logic [3:0] OP_CTU_START = 4'h4;
  localparam logic [3:0] OP_MAP_SET = 4'h5;
  localparam logic [3:0] OP_MAP_CLEAR = 4'h6;
  localparam logic [3:0] OP_REG_WRITE = 4'h8;
  localparam logic [3:0] OP_REG_READ = 4'h9;
  localparam logic [3:0] OP_BIST_START = 4'hA;

  localparam logic [3:0] CODE_READ = 4'h9;
  localparam logic [3:0] CODE_BIST = 4'hA;
  localparam logic [3:0] CODE_UNDEFINED = 4'hE;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_TM_DEFAULT = 8'h01;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h02;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH = 8'h04;

  localparam logic [REG_BITS-1:0] ID_VALUE = {16'h1BC0, 8'(NUM_COLUMNS)};
  localparam logic [VEC_Y_BITS+VEC_X_BITS-1:0] TM_DEFAULT_RESET = 16'h01F0;

  // pin registers
  logic                cmd_valid_pin;
  logic [CMD_BITS-1:0] cmd_data_pin;

  always_ff @(posedge clk) begin
    cmd_valid_pin <= cmd_valid;
    cmd_data_pin <= cmd_data;
  end

  // A beat transfers at the edge where cmd_ready was high, so the pin
  // register holds it exactly when the delayed ready is set.
  logic cmd_ready_reg;
  logic cmd_ready_seen;
  logic packet_valid;

  // rst_n is the pin register, low from the first edge that samples the
  // reset, one edge before cmd_ready_reg clears. Gating with it keeps a
  // beat from transferring at the second low edge.
  assign cmd_ready = cmd_ready_reg & rst_n & ~test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready_seen <= 1'b0;
    else
      cmd_ready_seen <= cmd_ready;
  end

  assign packet_valid = cmd_valid_pin & cmd_ready_seen;
  assign packet_fields = cmd_data_pin[59:24];
  assign row_start = cmd_data_pin[0];

  // opcode decode
  logic [3:0] opcode;
  logic       packet_write;
  logic       packet_read;
  logic       packet_undefined;

  assign opcode = cmd_data_pin[63:60];

  always_comb begin
    packet_tm = 1'b0;
    packet_bc = 1'b0;
    packet_non_ibc = 1'b0;
    packet_ctu = 1'b0;
    packet_map_set = 1'b0;
    packet_map_clear = 1'b0;
    packet_write = 1'b0;
    packet_read = 1'b0;
    packet_bist = 1'b0;
    packet_undefined = 1'b0;
    if (packet_valid) begin
      case (opcode)
        OP_TM_BLOCK: packet_tm = 1'b1;
        OP_BC_BLOCK: packet_bc = 1'b1;
        OP_NON_IBC: packet_non_ibc = 1'b1;
        OP_CTU_START: packet_ctu = 1'b1;
        OP_MAP_SET: packet_map_set = 1'b1;
        OP_MAP_CLEAR: packet_map_clear = 1'b1;
        OP_REG_WRITE: packet_write = 1'b1;
        OP_REG_READ: packet_read = 1'b1;
        OP_BIST_START: packet_bist = 1'b1;
        default: packet_undefined = 1'b1;
      endcase
    end
  end

  // outstanding work
  logic wait_block;
  logic wait_response;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_block <= 1'b0;
    else if (packet_tm || packet_bc)
      wait_block <= 1'b1;
    else if (block_done)
      wait_block <= 1'b0;
  end

  // ready pulse
  logic packet_holds;

  assign packet_holds = packet_tm | packet_bc | packet_bist | packet_read | packet_undefined;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready_reg <= 1'b0;
    else
      cmd_ready_reg <= run & ~cmd_ready_reg & ~packet_holds & ~wait_block & ~wait_response & ~words_held;
  end

  // configuration registers
  logic [7:0]                            register_address;
  logic [REG_BITS-1:0]                   write_value;
  logic [REG_BITS-1:0]                   scratch;
  logic [BIST_RESULT_BITS-1:0]           bist_result_reg;

  assign register_address = cmd_data_pin[55:48];
  assign write_value = cmd_data_pin[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_default <= TM_DEFAULT_RESET;
      scratch <= '0;
    end else if (packet_write) begin
      if (register_address == ADDR_TM_DEFAULT)
        tm_default <= write_value[15:0];
      if (register_address == ADDR_SCRATCH)
        scratch <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_result_reg <= '0;
    else if (bist_result_valid)
      bist_result_reg <= bist_result;
  end

  // read mux
  logic [REG_BITS-1:0] read_value;

  always_comb begin
    case (register_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_TM_DEFAULT: read_value = {8'h00, tm_default};
      ADDR_BLOCK_COUNT: read_value = block_count;
      ADDR_BIST_RESULT: read_value = {6'h00, bist_result_reg};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // response register
  logic                rsp_valid_reg;
  logic                rsp_load;
  logic [RSP_BITS-1:0] rsp_next;

  assign rsp_valid = rsp_valid_reg & rst_n & ~test_mode;
  assign rsp_empty = ~rsp_valid_reg;
  assign rsp_load = packet_read | packet_undefined | bist_result_valid;

  assign rsp_next = bist_result_valid ? {CODE_BIST, 4'h0, 6'h00, bist_result}
                  : packet_read ? {CODE_READ, register_address[3:0], read_value}
                  : {CODE_UNDEFINED, 4'h0, 20'h00000, opcode};

  // rsp_ready comes late from the north edge, so the response registers get
  // their next state for both of its values and it only picks one.
  logic       rsp_valid_held;
  logic       rsp_valid_sent;
  logic       wait_response_held;
  logic       wait_response_sent;
  logic       response_owed;
  logic [1:0] response_next;

  assign rsp_valid_held = rst_n & (rsp_load | rsp_valid_reg);
  assign rsp_valid_sent = rst_n & (rsp_load | (rsp_valid_reg & ~rsp_valid));
  assign response_owed = packet_read | packet_undefined | packet_bist;
  assign wait_response_held = rst_n & (response_owed | wait_response);
  assign wait_response_sent = rst_n & (response_owed | (wait_response & ~rsp_valid));

  ibc_ready_select #(
    .WIDTH (2)
  ) u_response_select (
    .ready        (rsp_ready),
    .when_ready   ({rsp_valid_sent, wait_response_sent}),
    .when_stalled ({rsp_valid_held, wait_response_held}),
    .selected     (response_next)
  );

  always_ff @(posedge clk) begin
    {rsp_valid_reg, wait_response} <= response_next;
  end

  always_ff @(posedge clk) begin
    if (rsp_load)
      rsp_data <= rsp_next;
  end

  // checks, armed by the first reset: from a random start they would judge
  // state that no reset has cleared yet. A random start can also leave the
  // reset register low for one edge, so a reset counts from its second edge.
  // Scan shift in test mode leaves state that only the next reset clears, so
  // test mode outside a reset disarms them.
  // The flags feed only the checks, so synthesis removes them with them.
  logic reset_before = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_before <= ~rst_n;
    if (reset_before && !rst_n)
      checks_armed <= 1'b1;
    else if (test_mode)
      checks_armed <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(cmd_ready_reg && cmd_ready_seen)) else $error("cmd_ready high for two cycles");
      assert (!(rsp_load && rsp_valid_reg)) else $error("response register overwritten");
    end
  end

endmodule
