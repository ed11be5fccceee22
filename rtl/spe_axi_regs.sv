// AXI4-Lite slave, register file and set-memory window. The slave and the register
// file run on clk_axi. A window access is handed to the core side on clk as a toggle,
// which performs it through the round-robin set-memory arbiter (solver, former, window)
// and toggles back when done. A window write is an atomic read-modify-write of one word.
module spe_axi_regs
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         reset,
  input  logic         axi_reset,
  input  logic         axi_port_reset,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  output logic         cfg_enable,
  output logic         cfg_mode,
  output logic         cfg_set,
  output logic [2:0]   cfg_fixed_index,
  output logic [10:0]  cfg_tile_width,
  output logic [10:0]  cfg_tile_height,
  output logic [9:0]   cfg_iterations,
  output logic [8:0]   cfg_alpha,
  output logic [15:0]  cfg_step0,
  output logic [15:0]  cfg_beta0,
  output logic [15:0]  cfg_step1,
  output logic [15:0]  cfg_beta1,
  output logic         commit_pending,
  input  logic         commit_ack,

  input  logic         core_enable,
  input  logic         core_mode,
  input  logic         core_set,
  input  logic         pass_busy,
  input  logic         pass_set,
  input  logic         matrix_active,
  input  logic         matrix_active_bank,
  input  logic [EVENTS-1:0] event_pulses,
  input  logic         frame_started,

  input  logic         solver_set_request,
  input  logic [5:0]   solver_set_address,
  output logic         solver_set_grant,
  input  logic         former_set_request,
  input  logic [5:0]   former_set_address,
  output logic         former_set_grant,
  output logic         set_memory_ce,
  output logic         set_memory_we,
  output logic [5:0]   set_memory_address,
  output logic [255:0] set_memory_write_data,
  input  logic [255:0] set_read_data
);

  // register indices, address bits 10:2
  localparam int INDEX_ID = 0;
  localparam int INDEX_CTRL = 1;
  localparam int INDEX_GEOMETRY = 2;
  localparam int INDEX_ITERATIONS = 3;
  localparam int INDEX_ALPHA = 4;
  localparam int INDEX_STEP0 = 5;
  localparam int INDEX_BETA0 = 6;
  localparam int INDEX_STEP1 = 7;
  localparam int INDEX_BETA1 = 8;
  localparam int INDEX_STATUS = 9;
  localparam int INDEX_EVENTS = 10;
  localparam int INDEX_IRQ_ENABLE = 11;
  localparam int INDEX_FRAME_COUNT = 12;
  localparam int REGISTERS = 13;

  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] irq_enable;
  logic [15:0]       frame_count;
  logic [15:0]       dropped_count;

  logic [31:0] register_value [REGISTERS];
  logic [1:0]  set_in_use;

  // window handover between the two domains
  logic        read_request_toggle;
  logic        read_done_toggle;
  logic        write_request_toggle;
  logic        write_done_toggle;
  logic [8:0]  read_window_address;
  logic [8:0]  write_window_address;
  logic [31:0] write_window_data;
  logic [3:0]  write_window_strobe;
  logic [31:0] window_read_lane;

  // read-back values
  always_comb begin
    register_value[INDEX_ID] = ID_VALUE;
    register_value[INDEX_CTRL] = {23'd0, commit_pending, 1'b0, cfg_fixed_index, 1'b0, cfg_set, cfg_mode, cfg_enable};
    register_value[INDEX_GEOMETRY] = {5'd0, cfg_tile_height, 5'd0, cfg_tile_width};
    register_value[INDEX_ITERATIONS] = {22'd0, cfg_iterations};
    register_value[INDEX_ALPHA] = {23'd0, cfg_alpha};
    register_value[INDEX_STEP0] = {16'd0, cfg_step0};
    register_value[INDEX_BETA0] = {16'd0, cfg_beta0};
    register_value[INDEX_STEP1] = {16'd0, cfg_step1};
    register_value[INDEX_BETA1] = {16'd0, cfg_beta1};
    register_value[INDEX_STATUS] = {24'd0, core_mode, matrix_active_bank, matrix_active, pass_set, pass_busy, core_set, core_enable, commit_pending};
    register_value[INDEX_EVENTS] = {{(32 - EVENTS){1'b0}}, events};
    register_value[INDEX_IRQ_ENABLE] = {{(32 - EVENTS){1'b0}}, irq_enable};
    register_value[INDEX_FRAME_COUNT] = {dropped_count, frame_count};
  end

  assign set_in_use[0] = (core_enable & (core_set == 1'b0)) | (pass_busy & (pass_set == 1'b0));
  assign set_in_use[1] = (core_enable & (core_set == 1'b1)) | (pass_busy & (pass_set == 1'b1));

  // write decode
  logic        write_accept;
  logic        write_window;
  logic [8:0]  write_index;
  logic        write_mapped;
  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic        write_error;
  logic        write_register;

  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_window = s_axi_awaddr[11];
  assign write_index = s_axi_awaddr[10:2];
  assign write_mapped = write_window | (write_index < 9'(REGISTERS));
  assign write_current = write_mapped & !write_window ? register_value[write_index[3:0]] : 32'd0;

  for (genvar i = 0; i < 4; i++) begin : g_merge
    assign write_merged[8*i +: 8] = s_axi_wstrb[i] ? s_axi_wdata[8*i +: 8] : write_current[8*i +: 8];
  end

  always_comb begin
    write_error = 1'b0;
    if (write_window) begin
      write_error = set_in_use[s_axi_awaddr[10]];
    end else begin
      case (write_index)
        9'(INDEX_CTRL): write_error = commit_pending;
        9'(INDEX_GEOMETRY): write_error = commit_pending
                                        | (write_merged[10:0] < 11'(TILE_SIZE_MIN))
                                        | (write_merged[10:0] > 11'(TILE_SIZE_MAX))
                                        | (write_merged[26:16] < 11'(TILE_SIZE_MIN))
                                        | (write_merged[26:16] > 11'(TILE_SIZE_MAX));
        9'(INDEX_ITERATIONS): write_error = commit_pending | (write_merged[9:0] == 10'd0);
        9'(INDEX_ALPHA): write_error = commit_pending | (write_merged[8:0] > 9'(ALPHA_MAX));
        9'(INDEX_STEP0),
        9'(INDEX_BETA0): write_error = set_in_use[0];
        9'(INDEX_STEP1),
        9'(INDEX_BETA1): write_error = set_in_use[1];
        9'(INDEX_EVENTS),
        9'(INDEX_IRQ_ENABLE): write_error = 1'b0;
        default: write_error = 1'b1;
      endcase
    end
  end

  assign write_register = write_accept & !write_window & !write_error;

  // register file
  // The file only changes on an accepted write, so its clock runs in the cycle
  // that can accept one (awready high) and through the AXI reset.
  logic register_clk;

  spe_clock_gate u_register_gate (
    .clk         (clk_axi),
    .enable      (s_axi_awready | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (axi_reset) begin
      cfg_enable <= 1'b0;
      cfg_mode <= 1'b0;
      cfg_set <= 1'b0;
      cfg_fixed_index <= 3'd0;
      cfg_tile_width <= DEFAULT_TILE_WIDTH;
      cfg_tile_height <= DEFAULT_TILE_HEIGHT;
      cfg_iterations <= DEFAULT_ITERATIONS;
      cfg_alpha <= DEFAULT_ALPHA;
      cfg_step0 <= 16'd0;
      cfg_beta0 <= 16'd0;
      cfg_step1 <= 16'd0;
      cfg_beta1 <= 16'd0;
      irq_enable <= '0;
      write_window_address <= 9'd0;
      write_window_data <= 32'd0;
      write_window_strobe <= 4'd0;
    end else if (write_accept) begin
      if (write_register) begin
        case (write_index)
          9'(INDEX_CTRL): begin
            cfg_enable <= write_merged[0];
            cfg_mode <= write_merged[1];
            cfg_set <= write_merged[2];
            cfg_fixed_index <= write_merged[6:4];
          end
          9'(INDEX_GEOMETRY): begin
            cfg_tile_width <= write_merged[10:0];
            cfg_tile_height <= write_merged[26:16];
          end
          9'(INDEX_ITERATIONS): cfg_iterations <= write_merged[9:0];
          9'(INDEX_ALPHA): cfg_alpha <= write_merged[8:0];
          9'(INDEX_STEP0): cfg_step0 <= write_merged[15:0];
          9'(INDEX_BETA0): cfg_beta0 <= write_merged[15:0];
          9'(INDEX_STEP1): cfg_step1 <= write_merged[15:0];
          9'(INDEX_BETA1): cfg_beta1 <= write_merged[15:0];
          9'(INDEX_IRQ_ENABLE): irq_enable <= write_merged[EVENTS-1:0];
          default: ;
        endcase
      end
      write_window_address <= s_axi_awaddr[10:2];
      write_window_data <= s_axi_wdata;
      write_window_strobe <= s_axi_wstrb;
    end
  end

  // commit, events and counters
  logic              commit_request;
  logic [EVENTS-1:0] events_clear;

  assign commit_request = write_register & (write_index == 9'(INDEX_CTRL)) & s_axi_wstrb[1] & s_axi_wdata[8];
  assign events_clear = write_register & (write_index == 9'(INDEX_EVENTS)) & s_axi_wstrb[0] ? s_axi_wdata[EVENTS-1:0] : '0;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      commit_pending <= 1'b0;
      events <= '0;
      frame_count <= 16'd0;
      dropped_count <= 16'd0;
    end else begin
      if (commit_request) begin
        commit_pending <= 1'b1;
      end else if (commit_ack) begin
        commit_pending <= 1'b0;
      end
      events <= (events & ~events_clear) | event_pulses;
      if (frame_started) begin
        frame_count <= frame_count + 16'd1;
      end
      if (event_pulses[EVENT_STATS_DROPPED]) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign irq = |(events & irq_enable);

  // write channel
  logic write_window_wait;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      write_window_wait <= 1'b0;
      write_request_toggle <= 1'b0;
    end else begin
      s_axi_awready <= !s_axi_awready & !s_axi_bvalid & !write_window_wait & s_axi_awvalid & s_axi_wvalid;
      if (write_accept) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
        if (write_window & !write_error) begin
          write_window_wait <= 1'b1;
          write_request_toggle <= !write_request_toggle;
        end else begin
          s_axi_bvalid <= 1'b1;
        end
      end else if (write_window_wait & (write_done_toggle == write_request_toggle)) begin
        write_window_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_wready = s_axi_awready;

  // read channel
  logic       read_accept;
  logic       read_window;
  logic [8:0] read_index;
  logic       read_mapped;
  logic       read_window_wait;

  assign read_accept = s_axi_arready & s_axi_arvalid;
  assign read_window = s_axi_araddr[11];
  assign read_index = s_axi_araddr[10:2];
  assign read_mapped = read_index < 9'(REGISTERS);

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
      read_window_wait <= 1'b0;
      read_request_toggle <= 1'b0;
      read_window_address <= 9'd0;
    end else begin
      s_axi_arready <= !s_axi_arready & !s_axi_rvalid & !read_window_wait & s_axi_arvalid;
      if (read_accept) begin
        if (read_window) begin
          read_window_wait <= 1'b1;
          read_request_toggle <= !read_request_toggle;
          read_window_address <= s_axi_araddr[10:2];
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= read_mapped ? register_value[read_index[3:0]] : 32'd0;
          s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
      end else if (read_window_wait & (read_done_toggle == read_request_toggle)) begin
        read_window_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= window_read_lane;
        s_axi_rresp <= RESP_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // window, core side
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ_DATA,
    WINDOW_WRITE
  } window_state_t;

  window_state_t window_state;
  logic          window_read_pending;
  logic          window_write_pending;
  logic          window_request;
  logic [5:0]    window_address;
  logic          window_grant;
  logic          window_lock;
  logic [2:0]    window_lane;

  assign window_read_pending = read_request_toggle != read_done_toggle;
  assign window_write_pending = write_request_toggle != write_done_toggle;
  assign window_request = !axi_port_reset & (window_state == WINDOW_IDLE) & (window_read_pending | window_write_pending);
  assign window_address = window_read_pending ? read_window_address[8:3] : write_window_address[8:3];
  assign window_lock = window_state == WINDOW_WRITE;
  assign window_lane = window_state == WINDOW_READ_DATA ? read_window_address[2:0] : write_window_address[2:0];

  always_ff @(posedge clk) begin
    if (axi_port_reset) begin
      window_state <= WINDOW_IDLE;
      read_done_toggle <= 1'b0;
      write_done_toggle <= 1'b0;
      window_read_lane <= 32'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_grant) begin
            window_state <= window_state_t'(window_read_pending ? WINDOW_READ_DATA : WINDOW_WRITE);
          end
        end
        WINDOW_READ_DATA: begin
          window_state <= WINDOW_IDLE;
          window_read_lane <= set_read_data[32*window_lane +: 32];
          read_done_toggle <= read_request_toggle;
        end
        default: begin
          window_state <= WINDOW_IDLE;
          write_done_toggle <= write_request_toggle;
        end
      endcase
    end
  end

  // set-memory arbiter
  typedef enum logic [1:0] {
    OWNER_SOLVER,
    OWNER_FORMER,
    OWNER_WINDOW
  } owner_t;

  owner_t last_owner;

  always_comb begin
    solver_set_grant = 1'b0;
    former_set_grant = 1'b0;
    window_grant = 1'b0;
    if (!window_lock) begin
      case (last_owner)
        OWNER_SOLVER: begin
          if (former_set_request) begin
            former_set_grant = 1'b1;
          end else if (window_request) begin
            window_grant = 1'b1;
          end else begin
            solver_set_grant = solver_set_request;
          end
        end
        OWNER_FORMER: begin
          if (window_request) begin
            window_grant = 1'b1;
          end else if (solver_set_request) begin
            solver_set_grant = 1'b1;
          end else begin
            former_set_grant = former_set_request;
          end
        end
        default: begin
          if (solver_set_request) begin
            solver_set_grant = 1'b1;
          end else if (former_set_request) begin
            former_set_grant = 1'b1;
          end else begin
            window_grant = window_request;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_owner <= OWNER_WINDOW;
    end else if (solver_set_grant) begin
      last_owner <= OWNER_SOLVER;
    end else if (former_set_grant) begin
      last_owner <= OWNER_FORMER;
    end else if (window_grant) begin
      last_owner <= OWNER_WINDOW;
    end
  end

  // set-memory port
  assign set_memory_ce = window_lock | solver_set_grant | former_set_grant | window_grant;
  assign set_memory_we = window_lock;

  always_comb begin
    if (window_lock) begin
      set_memory_address = write_window_address[8:3];
    end else if (window_grant) begin
      set_memory_address = window_address;
    end else if (former_set_grant) begin
      set_memory_address = former_set_address;
    end else begin
      set_memory_address = solver_set_address;
    end
  end

  // Only the strobed bytes of the addressed lane take the new data. The rest of
  // the word comes straight from the read a cycle earlier.
  for (genvar i = 0; i < 32; i++) begin : g_window_byte
    assign set_memory_write_data[8*i +: 8] = (window_lane == 3'(i / 4)) & write_window_strobe[i % 4] ? write_window_data[8*(i % 4) +: 8] : set_read_data[8*i +: 8];
  end

endmodule
