// Arjuno-SPE top level
module arjuno_spe
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [191:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [47:0]  pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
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
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         irq,
  output logic         axi_phase
);

  // clocks and resets
  logic clk_axi;
  logic core_reset;
  logic axi_reset;
  logic core_port_enable;
  logic axi_port_enable;
  logic axi_rst_sync;

  spe_clock_div u_clock_div (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .clk_axi      (clk_axi),
    .axi_phase    (axi_phase),
    .core_reset   (core_reset),
    .axi_reset    (axi_reset),
    .core_port_enable (core_port_enable),
    .axi_port_enable  (axi_port_enable),
    .axi_rst_sync (axi_rst_sync)
  );

  // frame control signals
  logic        start_request;
  logic        start_sof;
  logic        frame_good;
  logic        error_line_short;
  logic        error_line_long;
  logic        error_frame_short;
  logic        error_frame_long;
  logic        start_done;
  logic [10:0] tile_width;
  logic [10:0] tile_height;
  logic [16:0] recip_width;
  logic [16:0] recip_height;
  logic        matrix_active;
  logic        matrix_active_bank;
  logic        stats_collect;
  logic        stats_bank;

  // pass control
  logic        pass_start;
  logic        pass_mode;
  logic        pass_set;
  logic [2:0]  pass_fixed_index;
  logic [9:0]  pass_iterations;
  logic [15:0] pass_step;
  logic [15:0] pass_beta;
  logic [8:0]  pass_alpha;
  logic        pass_stats_bank;
  logic        pass_write_bank;
  logic        pass_previous_bank;
  logic        pass_blend;
  logic        pass_done;
  logic        pass_busy;

  // pixel path
  logic                  pix_in_ready_reg;
  logic                  pix_out_valid_reg;
  logic                  interp_ready;
  logic                  pixel_issue;
  logic                  line_end;
  logic                  beat_eol;
  logic                  output_room;
  logic                  pixel_start;
  logic [191:0]          pixel_bands;
  logic                  pixel_sof;
  logic                  pixel_eol;
  logic [NUM_MAC*16-1:0] coefficients;
  logic                  result_valid;
  logic [47:0]           result_data;
  logic                  result_sof;
  logic                  result_eol;

  // statistics
  logic         stat_valid;
  logic [191:0] stat_bands;
  logic [6:0]   stat_tile;
  logic         stat_segment_last;
  logic         stat_row_first;

  spe_input u_input (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .pix_in_valid      (pix_in_valid),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_data       (pix_in_data),
    .pix_in_ready      (pix_in_ready_reg),
    .start_request     (start_request),
    .start_sof         (start_sof),
    .frame_good        (frame_good),
    .error_line_short  (error_line_short),
    .error_line_long   (error_line_long),
    .error_frame_short (error_frame_short),
    .error_frame_long  (error_frame_long),
    .start_done        (start_done),
    .tile_width        (tile_width),
    .tile_height       (tile_height),
    .stat_valid        (stat_valid),
    .stat_bands        (stat_bands),
    .stat_tile         (stat_tile),
    .stat_segment_last (stat_segment_last),
    .stat_row_first    (stat_row_first),
    .interp_ready      (interp_ready),
    .pixel_issue       (pixel_issue),
    .line_end          (line_end),
    .beat_eol          (beat_eol),
    .output_room       (output_room),
    .pixel_start       (pixel_start),
    .pixel_bands       (pixel_bands),
    .pixel_sof         (pixel_sof),
    .pixel_eol         (pixel_eol)
  );

  // matrix memory
  logic         interp_matrix_request;
  logic [7:0]   interp_matrix_address;
  logic         former_matrix_request;
  logic         former_matrix_write;
  logic [7:0]   former_matrix_address;
  logic [767:0] former_matrix_write_data;
  logic         former_matrix_grant;
  logic [767:0] matrix_read_data;

  spe_interp u_interp (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .start_done            (start_done),
    .tile_width            (tile_width),
    .tile_height           (tile_height),
    .recip_width           (recip_width),
    .recip_height          (recip_height),
    .matrix_active         (matrix_active),
    .matrix_active_bank    (matrix_active_bank),
    .pixel_issue           (pixel_issue),
    .line_end              (line_end),
    .beat_eol              (beat_eol),
    .interp_ready          (interp_ready),
    .interp_matrix_request (interp_matrix_request),
    .interp_matrix_address (interp_matrix_address),
    .matrix_read_data      (matrix_read_data),
    .coefficients          (coefficients)
  );

  spe_array u_array (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pixel_start  (pixel_start),
    .pixel_bands  (pixel_bands),
    .pixel_sof    (pixel_sof),
    .pixel_eol    (pixel_eol),
    .coefficients (coefficients),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_sof   (result_sof),
    .result_eol   (result_eol)
  );

  spe_output u_output (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_sof    (result_sof),
    .result_eol    (result_eol),
    .pixel_start   (pixel_start),
    .output_room   (output_room),
    .pix_out_valid (pix_out_valid_reg),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_ready (pix_out_ready)
  );

  // statistics memory
  logic         stats_memory_request;
  logic         stats_memory_write;
  logic [7:0]   stats_memory_address;
  logic [511:0] stats_memory_write_data;
  logic [511:0] stats_read_data;
  logic         solver_stats_request;
  logic [7:0]   solver_stats_address;
  logic         solver_stats_grant;

  spe_stats u_stats (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .stat_valid              (stat_valid),
    .stat_bands              (stat_bands),
    .stat_tile               (stat_tile),
    .stat_segment_last       (stat_segment_last),
    .stat_row_first          (stat_row_first),
    .stats_collect           (stats_collect),
    .stats_bank              (stats_bank),
    .start_done              (start_done),
    .stats_memory_request    (stats_memory_request),
    .stats_memory_write      (stats_memory_write),
    .stats_memory_address    (stats_memory_address),
    .stats_memory_write_data (stats_memory_write_data),
    .stats_read_data         (stats_read_data)
  );

  // estimation
  logic         solver_set_request;
  logic [5:0]   solver_set_address;
  logic         solver_set_grant;
  logic         former_set_request;
  logic [5:0]   former_set_address;
  logic         former_set_grant;
  logic [255:0] set_read_data;
  logic         weights_valid;
  logic [191:0] weights;
  logic [6:0]   weights_tile;
  logic         weights_ready;

  spe_solver u_solver (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_mode            (pass_mode),
    .pass_set             (pass_set),
    .pass_fixed_index     (pass_fixed_index),
    .pass_iterations      (pass_iterations),
    .pass_step            (pass_step),
    .pass_beta            (pass_beta),
    .pass_stats_bank      (pass_stats_bank),
    .solver_set_request   (solver_set_request),
    .solver_set_address   (solver_set_address),
    .solver_set_grant     (solver_set_grant),
    .set_read_data        (set_read_data),
    .solver_stats_request (solver_stats_request),
    .solver_stats_address (solver_stats_address),
    .solver_stats_grant   (solver_stats_grant),
    .stats_read_data      (stats_read_data),
    .weights_valid        (weights_valid),
    .weights              (weights),
    .weights_tile         (weights_tile),
    .weights_ready        (weights_ready)
  );

  spe_former u_former (
    .clk                      (clk),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .pass_set                 (pass_set),
    .pass_fixed_index         (pass_fixed_index),
    .pass_alpha               (pass_alpha),
    .pass_write_bank          (pass_write_bank),
    .pass_previous_bank       (pass_previous_bank),
    .pass_blend               (pass_blend),
    .weights_valid            (weights_valid),
    .weights                  (weights),
    .weights_tile             (weights_tile),
    .weights_ready            (weights_ready),
    .former_set_request       (former_set_request),
    .former_set_address       (former_set_address),
    .former_set_grant         (former_set_grant),
    .set_read_data            (set_read_data),
    .former_matrix_request    (former_matrix_request),
    .former_matrix_write      (former_matrix_write),
    .former_matrix_address    (former_matrix_address),
    .former_matrix_write_data (former_matrix_write_data),
    .former_matrix_grant      (former_matrix_grant),
    .matrix_read_data         (matrix_read_data),
    .pass_done                (pass_done)
  );

  // registers
  logic              cfg_enable;
  logic              cfg_mode;
  logic              cfg_set;
  logic [2:0]        cfg_fixed_index;
  logic [10:0]       cfg_tile_width;
  logic [10:0]       cfg_tile_height;
  logic [9:0]        cfg_iterations;
  logic [8:0]        cfg_alpha;
  logic [15:0]       cfg_step0;
  logic [15:0]       cfg_beta0;
  logic [15:0]       cfg_step1;
  logic [15:0]       cfg_beta1;
  logic              commit_pending;
  logic              commit_ack;
  logic              core_enable;
  logic              core_mode;
  logic              core_set;
  logic [EVENTS-1:0] event_pulses;
  logic              frame_started;
  logic              awready_reg;
  logic              wready_reg;
  logic              bvalid_reg;
  logic              arready_reg;
  logic              rvalid_reg;
  logic              irq_reg;
  logic              set_memory_ce;
  logic              set_memory_we;
  logic [5:0]        set_memory_address;
  logic [255:0]      set_memory_write_data;

  spe_axi_regs u_axi_regs (
    .clk                   (clk),
    .clk_axi               (clk_axi),
    .reset                 (core_reset),
    .axi_reset             (axi_reset),
    .axi_port_reset        (axi_reset),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (awready_reg),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (wready_reg),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (bvalid_reg),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (arready_reg),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (rvalid_reg),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .irq                   (irq_reg),
    .cfg_enable            (cfg_enable),
    .cfg_mode              (cfg_mode),
    .cfg_set               (cfg_set),
    .cfg_fixed_index       (cfg_fixed_index),
    .cfg_tile_width        (cfg_tile_width),
    .cfg_tile_height       (cfg_tile_height),
    .cfg_iterations        (cfg_iterations),
    .cfg_alpha             (cfg_alpha),
    .cfg_step0             (cfg_step0),
    .cfg_beta0             (cfg_beta0),
    .cfg_step1             (cfg_step1),
    .cfg_beta1             (cfg_beta1),
    .commit_pending        (commit_pending),
    .commit_ack            (commit_ack),
    .core_enable           (core_enable),
    .core_mode             (core_mode),
    .core_set              (core_set),
    .pass_busy             (pass_busy),
    .pass_set              (pass_set),
    .matrix_active         (matrix_active),
    .matrix_active_bank    (matrix_active_bank),
    .event_pulses          (event_pulses),
    .frame_started         (frame_started),
    .solver_set_request    (solver_set_request),
    .solver_set_address    (solver_set_address),
    .solver_set_grant      (solver_set_grant),
    .former_set_request    (former_set_request),
    .former_set_address    (former_set_address),
    .former_set_grant      (former_set_grant),
    .set_memory_ce         (set_memory_ce),
    .set_memory_we         (set_memory_we),
    .set_memory_address    (set_memory_address),
    .set_memory_write_data (set_memory_write_data),
    .set_read_data         (set_read_data)
  );

  spe_frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .reset              (core_reset),
    .axi_rst_sync       (axi_rst_sync),
    .start_request      (start_request),
    .start_sof          (start_sof),
    .frame_good         (frame_good),
    .error_line_short   (error_line_short),
    .error_line_long    (error_line_long),
    .error_frame_short  (error_frame_short),
    .error_frame_long   (error_frame_long),
    .start_done         (start_done),
    .tile_width         (tile_width),
    .tile_height        (tile_height),
    .recip_width        (recip_width),
    .recip_height       (recip_height),
    .matrix_active      (matrix_active),
    .matrix_active_bank (matrix_active_bank),
    .stats_collect      (stats_collect),
    .stats_bank         (stats_bank),
    .pass_start         (pass_start),
    .pass_mode          (pass_mode),
    .pass_set           (pass_set),
    .pass_fixed_index   (pass_fixed_index),
    .pass_iterations    (pass_iterations),
    .pass_step          (pass_step),
    .pass_beta          (pass_beta),
    .pass_alpha         (pass_alpha),
    .pass_stats_bank    (pass_stats_bank),
    .pass_write_bank    (pass_write_bank),
    .pass_previous_bank (pass_previous_bank),
    .pass_blend         (pass_blend),
    .pass_done          (pass_done),
    .cfg_enable         (cfg_enable),
    .cfg_mode           (cfg_mode),
    .cfg_set            (cfg_set),
    .cfg_fixed_index    (cfg_fixed_index),
    .cfg_tile_width     (cfg_tile_width),
    .cfg_tile_height    (cfg_tile_height),
    .cfg_iterations     (cfg_iterations),
    .cfg_alpha          (cfg_alpha),
    .cfg_step0          (cfg_step0),
    .cfg_beta0          (cfg_beta0),
    .cfg_step1          (cfg_step1),
    .cfg_beta1          (cfg_beta1),
    .commit_pending     (commit_pending),
    .commit_ack         (commit_ack),
    .core_enable        (core_enable),
    .core_mode          (core_mode),
    .core_set           (core_set),
    .pass_busy          (pass_busy),
    .event_pulses       (event_pulses),
    .frame_started      (frame_started)
  );

  // statistics memory port, spe_stats first
  logic         stats_ram_ce;
  logic         stats_ram_we;
  logic [7:0]   stats_ram_address;

  assign solver_stats_grant = solver_stats_request & ~stats_memory_request;
  assign stats_ram_ce = stats_memory_request | solver_stats_grant;
  assign stats_ram_we = stats_memory_request & stats_memory_write;
  assign stats_ram_address = stats_memory_request ? stats_memory_address : solver_stats_address;

  spe_sram_256x128 u_stats_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stats_ram_ce),
    .we      (stats_ram_we),
    .addr    (stats_ram_address),
    .wdata   (stats_memory_write_data[127:0]),
    .rdata   (stats_read_data[127:0])
  );

  spe_sram_256x128 u_stats_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stats_ram_ce),
    .we      (stats_ram_we),
    .addr    (stats_ram_address),
    .wdata   (stats_memory_write_data[255:128]),
    .rdata   (stats_read_data[255:128])
  );

  spe_sram_256x128 u_stats_ram_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stats_ram_ce),
    .we      (stats_ram_we),
    .addr    (stats_ram_address),
    .wdata   (stats_memory_write_data[383:256]),
    .rdata   (stats_read_data[383:256])
  );

  spe_sram_256x128 u_stats_ram_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stats_ram_ce),
    .we      (stats_ram_we),
    .addr    (stats_ram_address),
    .wdata   (stats_memory_write_data[511:384]),
    .rdata   (stats_read_data[511:384])
  );

  // matrix memory port, spe_interp first
  logic         matrix_ram_ce;
  logic         matrix_ram_we;
  logic [7:0]   matrix_ram_address;

  assign former_matrix_grant = former_matrix_request & ~interp_matrix_request;
  assign matrix_ram_ce = interp_matrix_request | former_matrix_grant;
  assign matrix_ram_we = former_matrix_grant & former_matrix_write;
  assign matrix_ram_address = interp_matrix_request ? interp_matrix_address : former_matrix_address;

  spe_sram_256x128 u_matrix_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[127:0]),
    .rdata   (matrix_read_data[127:0])
  );

  spe_sram_256x128 u_matrix_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[255:128]),
    .rdata   (matrix_read_data[255:128])
  );

  spe_sram_256x128 u_matrix_ram_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[383:256]),
    .rdata   (matrix_read_data[383:256])
  );

  spe_sram_256x128 u_matrix_ram_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[511:384]),
    .rdata   (matrix_read_data[511:384])
  );

  spe_sram_256x128 u_matrix_ram_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[639:512]),
    .rdata   (matrix_read_data[639:512])
  );

  spe_sram_256x128 u_matrix_ram_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ram_ce),
    .we      (matrix_ram_we),
    .addr    (matrix_ram_address),
    .wdata   (former_matrix_write_data[767:640]),
    .rdata   (matrix_read_data[767:640])
  );

  // set memory
  spe_sram_64x256 u_set_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (set_memory_ce),
    .we      (set_memory_we),
    .addr    (set_memory_address),
    .wdata   (set_memory_write_data),
    .rdata   (set_read_data)
  );

  // handshake outputs
  // These drop with the raw reset pin itself, because the synchronized resets
  // reach the flops behind them only some cycles later. They also stay low
  // while the synchronized reset of their domain is asserted, since a short
  // pulse on the pin can end before those flops have been cleared.
  assign pix_in_ready = pix_in_ready_reg & rst_n & core_port_enable;
  assign pix_out_valid = pix_out_valid_reg & rst_n & core_port_enable;
  assign s_axi_awready = awready_reg & rst_n & axi_rst_n & axi_port_enable;
  assign s_axi_wready = wready_reg & rst_n & axi_rst_n & axi_port_enable;
  assign s_axi_bvalid = bvalid_reg & rst_n & axi_rst_n & axi_port_enable;
  assign s_axi_arready = arready_reg & rst_n & axi_rst_n & axi_port_enable;
  assign s_axi_rvalid = rvalid_reg & rst_n & axi_rst_n & axi_port_enable;
  assign irq = irq_reg & rst_n & axi_rst_n & axi_port_enable;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
