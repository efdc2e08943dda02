// ============================================================================
// flash_ctrl.sv : SPI configuration flash through USRMCLK
// ============================================================================

module flash_ctrl #(
  parameter logic [23:0] GOLDEN_END = 24'h40_0000,
  parameter int          GAP_CYCLES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register slave, 3300h
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [7:2]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // flash pins, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // ==========================================================================
  // Commands and register offsets
  // ==========================================================================
  localparam logic [2:0] OP_READ    = 3'd1;
  localparam logic [2:0] OP_ERASE   = 3'd2;
  localparam logic [2:0] OP_PROGRAM = 3'd3;
  localparam logic [2:0] OP_STATUS  = 3'd4;

  localparam logic [7:0] SPI_READ   = 8'h03;
  localparam logic [7:0] SPI_PAGE   = 8'h02;
  localparam logic [7:0] SPI_SECTOR = 8'h20;
  localparam logic [7:0] SPI_STATUS = 8'h05;
  localparam logic [7:0] SPI_WREN   = 8'h06;

  localparam logic [5:0] REG_COMMAND = 6'h00;
  localparam logic [5:0] REG_ADDRESS = 6'h01;
  localparam logic [5:0] REG_STATUS  = 6'h02;
  localparam logic [5:0] REG_POINTER = 6'h04;
  localparam logic [5:0] REG_DATA    = 6'h05;
  localparam logic [5:0] REG_GOLDEN  = 6'h06;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SHIFT,
    GAP,
    DONE
  } engine_state_t;

  typedef enum logic [1:0] {
    STEP_ENABLE,
    STEP_COMMAND,
    STEP_POLL
  } step_t;

  // ==========================================================================
  // Flash clock
  // ==========================================================================
  logic flash_clock;

  USRMCLK u_usrmclk (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  // ==========================================================================
  // Page buffer, 32 words in LUT RAM
  // ==========================================================================
  // Half a page, so a page takes two programs of 128 bytes.
  logic [31:0] buffer [32];
  logic        buffer_we;
  logic [4:0]  buffer_write_index;
  logic [31:0] buffer_wdata;
  logic [4:0]  buffer_read_index;
  logic [31:0] buffer_rdata;

  always_ff @(posedge core_clk) begin
    if (buffer_we) buffer[buffer_write_index] <= buffer_wdata;
  end

  assign buffer_rdata = buffer[buffer_read_index];

  // The engine works from a registered copy of the word of its byte, which
  // stays put for the 32 cycles of a byte.
  logic [31:0] buffer_word;
  always_ff @(posedge core_clk) buffer_word <= buffer_rdata;

  // ==========================================================================
  // Engine state
  // ==========================================================================
  engine_state_t state;
  step_t         step;
  logic [2:0]    operation;
  logic [23:0]   address;
  logic [6:0]    count_minus_one;
  logic          refused;
  logic [7:0]    flash_status;
  logic [4:0]    pointer;

  logic [8:0]    byte_index;
  logic [8:0]    last_byte;
  logic [2:0]    bit_index;
  logic [1:0]    phase;
  logic [7:0]    out_shift;
  logic [7:0]    in_shift;
  logic [3:0]    gap_count;
  logic [7:0]    next_byte;
  logic [31:0]   capture_word;

  logic          busy;
  logic          start;
  logic          protected_target;
  logic          write_step;

  assign busy = state != IDLE;

  // Data bytes run from the byte after the address, the first in bits 31:24
  logic [6:0] data_index;
  assign data_index = 7'(byte_index - 9'd4);

  // Program data is read a byte time ahead, read data is merged a byte at a time
  logic [6:0] next_data_index;
  assign next_data_index = 7'(byte_index - 9'd3);

  always_comb begin
    buffer_read_index = pointer;
    if (busy) buffer_read_index = operation == OP_PROGRAM ? next_data_index[6:2] : data_index[6:2];
  end

  logic [7:0] data_byte_next;
  always_comb begin
    unique case (next_data_index[1:0])
      2'd0: data_byte_next = buffer_word[31:24];
      2'd1: data_byte_next = buffer_word[23:16];
      2'd2: data_byte_next = buffer_word[15:8];
      default: data_byte_next = buffer_word[7:0];
    endcase
  end

  // Byte sent at byte_index + 1
  logic [8:0] following;
  assign following = byte_index + 9'd1;

  always_comb begin
    next_byte = 8'h00;
    if (step == STEP_COMMAND && operation != OP_STATUS) begin
      unique case (following)
        9'd1:    next_byte = address[23:16];
        9'd2:    next_byte = address[15:8];
        9'd3:    next_byte = address[7:0];
        default: next_byte = 8'h00;
      endcase
    end
  end

  logic [7:0] opcode;
  always_comb begin
    opcode = SPI_STATUS;
    if (step == STEP_ENABLE) opcode = SPI_WREN;
    else if (step == STEP_COMMAND) begin
      unique case (operation)
        OP_READ:    opcode = SPI_READ;
        OP_ERASE:   opcode = SPI_SECTOR;
        OP_PROGRAM: opcode = SPI_PAGE;
        default:    opcode = SPI_STATUS;
      endcase
    end
  end

  always_comb begin
    last_byte = 9'd1;
    if (step == STEP_ENABLE) last_byte = 9'd0;
    else if (step == STEP_COMMAND) begin
      unique case (operation)
        OP_READ, OP_PROGRAM: last_byte = 9'd4 + 9'(count_minus_one);
        OP_ERASE:            last_byte = 9'd3;
        default:             last_byte = 9'd1;
      endcase
    end
  end

  assign write_step = step == STEP_COMMAND && (operation == OP_ERASE || operation == OP_PROGRAM);

  logic capture_store;
  assign capture_store = state == SHIFT && phase == 2'd3 && bit_index == 3'd7 &&
                         step == STEP_COMMAND && operation == OP_READ && byte_index >= 9'd4;

  always_comb begin
    capture_word = buffer_word;
    unique case (data_index[1:0])
      2'd0: capture_word[31:24] = in_shift;
      2'd1: capture_word[23:16] = in_shift;
      2'd2: capture_word[15:8]  = in_shift;
      default: capture_word[7:0] = in_shift;
    endcase
  end

  // ==========================================================================
  // Bit engine, core_clk / 4
  // ==========================================================================
  // MOSI changes with the edge that lowers the flash clock, and MISO is taken
  // with the edge that raises it (half a flash clock after the flash drove it).
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      step         <= STEP_COMMAND;
      flash_cs_n   <= 1'b1;
      flash_mosi   <= 1'b0;
      flash_clock  <= 1'b0;
      phase        <= '0;
      bit_index    <= '0;
      byte_index   <= '0;
      out_shift    <= '0;
      in_shift     <= '0;
      gap_count    <= '0;
      flash_status <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
            if (operation == OP_ERASE || operation == OP_PROGRAM) step <= STEP_ENABLE;
            else                                                  step <= STEP_COMMAND;
          end
        end

        SELECT: begin
          flash_cs_n <= 1'b0;
          flash_mosi <= opcode[7];
          out_shift  <= {opcode[6:0], 1'b0};
          byte_index <= '0;
          bit_index  <= '0;
          phase      <= '0;
          state      <= SHIFT;
        end

        SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1) begin
            flash_clock <= 1'b1;
            in_shift    <= {in_shift[6:0], flash_miso};
          end
          if (phase == 2'd3) begin
            flash_clock <= 1'b0;
            bit_index   <= bit_index + 3'd1;
            if (bit_index == 3'd7) begin
              byte_index <= following;
              if (byte_index == last_byte) begin
                flash_cs_n <= 1'b1;
                gap_count  <= 4'(GAP_CYCLES - 1);
                state      <= GAP;
                if (step == STEP_POLL || (step == STEP_COMMAND && operation == OP_STATUS))
                  flash_status <= in_shift;
              end else if (following >= 9'd4 && operation == OP_PROGRAM && step == STEP_COMMAND) begin
                flash_mosi <= data_byte_next[7];
                out_shift  <= {data_byte_next[6:0], 1'b0};
              end else begin
                flash_mosi <= next_byte[7];
                out_shift  <= {next_byte[6:0], 1'b0};
              end
            end else begin
              flash_mosi <= out_shift[7];
              out_shift  <= {out_shift[6:0], 1'b0};
            end
          end
        end

        GAP: begin
          gap_count <= gap_count - 4'd1;
          if (gap_count == '0) begin
            state <= SELECT;
            unique case (step)
              STEP_ENABLE:  step <= STEP_COMMAND;
              STEP_COMMAND: if (write_step) step <= STEP_POLL; else state <= DONE;
              default:      if (!flash_status[0]) state <= DONE;
            endcase
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  assign protected_target = address < GOLDEN_END;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      operation       <= OP_STATUS;
      address         <= '0;
      count_minus_one <= '0;
      refused         <= 1'b0;
      pointer         <= '0;
      start           <= 1'b0;
    end else begin
      reg_ack   <= reg_sel & ~reg_ack;
      reg_rdata <= '0;
      start     <= 1'b0;

      if (reg_sel && !reg_ack) begin
        if (reg_write) begin
          unique case (reg_addr)
            REG_COMMAND: begin
              if (!busy && !start) begin
                operation       <= reg_wdata[2:0];
                count_minus_one <= reg_wdata[14:8];
                refused         <= 1'b0;
                if ((reg_wdata[2:0] == OP_ERASE || reg_wdata[2:0] == OP_PROGRAM) && protected_target)
                  refused <= 1'b1;
                else if (reg_wdata[2:0] >= OP_READ && reg_wdata[2:0] <= OP_STATUS)
                  start <= 1'b1;
              end
            end
            REG_ADDRESS: if (!busy) address <= reg_wdata[23:0];
            REG_POINTER: pointer <= reg_wdata[4:0];
            REG_DATA:    if (!busy) pointer <= pointer + 5'd1;
            default: ;
          endcase
        end else begin
          unique case (reg_addr)
            REG_COMMAND: reg_rdata <= {17'h0, count_minus_one, 5'h0, operation};
            REG_ADDRESS: reg_rdata <= {8'h0, address};
            REG_STATUS:  reg_rdata <= {16'h0, flash_status, 6'h0, refused, busy | start};
            REG_POINTER: reg_rdata <= {27'h0, pointer};
            REG_DATA: begin
              reg_rdata <= busy ? 32'h0 : buffer_rdata;
              if (!busy) pointer <= pointer + 5'd1;
            end
            REG_GOLDEN:  reg_rdata <= {8'h0, GOLDEN_END};
            default: ;
          endcase
        end
      end
    end
  end

  // Buffer writes from the registers while idle, from the engine while reading
  always_comb begin
    buffer_we          = 1'b0;
    buffer_write_index = pointer;
    buffer_wdata       = reg_wdata;
    if (busy) begin
      buffer_we          = capture_store;
      buffer_write_index = data_index[6:2];
      buffer_wdata       = capture_word;
    end else if (reg_sel && !reg_ack && reg_write && reg_addr == REG_DATA) begin
      buffer_we = 1'b1;
    end
  end

endmodule
