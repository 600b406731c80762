module icecap_me #(
    parameter int REFINE_LANES = 80
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        reg_clk,
    input  logic        pix_clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n,
    input  logic        pix_rst_n,

    // pixel input
    input  logic [7:0]  pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,
    input  logic        pix_tlast,

    // vector stream
    output logic [31:0] mv_tdata,
    output logic        mv_tvalid,
    input  logic        mv_tready,
    output logic        mv_tuser,
    output logic        mv_tlast,

    // axi4 master
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    // axi4-lite slave
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // reset synchronizers
    logic core_reset_n;
    logic reg_reset_n;
    logic pix_reset_n;

    // pixel samples
    logic        sample_valid;
    logic [7:0]  sample_luma;
    logic        sample_first;
    logic        sample_last;
    logic        pixel_reset;

    // pixel groups
    logic        group_valid;
    logic        group_first;
    logic [8:0]  group_line;
    logic [4:0]  group_slot;
    logic [7:0]  group_column;
    logic [31:0] group_data;
    logic        group_current;

    // configuration
    logic        config_stage;
    logic        config_commit;
    logic        config_next_enable;
    logic [4:0]  config_next_rows;
    logic [4:0]  config_rows;
    logic [31:0] config_ref_base;
    logic [15:0] config_ref_stride;
    logic [31:0] config_dec_base0;
    logic [31:0] config_dec_base1;

    // frame context
    logic        frame_begin;
    logic        frame_enabled;
    logic        frame_has_reference;
    logic        frame_current;
    logic [4:0]  frame_rows;
    logic [31:0] frame_ref_base;
    logic [15:0] frame_ref_stride;
    logic [31:0] frame_dec_write_base;
    logic [31:0] frame_dec_read_base;
    logic [4:0]  rows_expired;

    // status and counter events
    logic        status_busy;
    logic        status_buffer;
    logic        frame_counted;
    logic        frame_dropped;
    logic        line_error;
    logic        beat_skipped;
    logic        axi_error;
    logic        frame_done;
    logic        row_writer_idle;
    logic        reference_reader_idle;
    logic        patch_fetch_idle;

    // decimated current frame
    logic [10:0] macroblocks_ready;
    logic        row_done;
    logic [6:0]  row_done_index;
    logic        row_done_kept;
    logic        row_done_current;
    logic        row_finishing;
    logic [7:0]  slot_held;
    logic        block_read_valid;
    logic [8:0]  block_read_address;
    logic        row_read_valid;
    logic        row_read_ready;
    logic [8:0]  row_read_address;
    logic [31:0] decimated_read_data;

    // decimated reference frame
    logic [4:0]  rows_searched;
    logic [4:0]  reference_rows_loaded;
    logic        reference_read_valid;
    logic [8:0]  reference_read_address;
    logic [31:0] reference_read_data;

    // tokens
    logic        token_valid;
    logic        token_ready;
    logic [5:0]  token_mb_x;
    logic [4:0]  token_mb_y;
    logic [4:0]  token_vector_x;
    logic [2:0]  token_vector_y;
    logic [1:0]  token_kind;

    logic        patch_token_valid;
    logic        patch_token_ready;
    logic [5:0]  patch_token_mb_x;
    logic [4:0]  patch_token_mb_y;
    logic [4:0]  patch_token_vector_x;
    logic [2:0]  patch_token_vector_y;
    logic [1:0]  patch_token_kind;

    // patch lines
    logic [5:0]   patch_lines_landed;
    logic         patch_line_release;
    logic [5:0]   patch_line_select;
    logic [639:0] patch_line_data;
    logic [3:0]   patch_line_error;

    // ring reads
    logic         ring_read_valid;
    logic [4:0]   ring_read_slot;
    logic [5:0]   ring_read_mb_x;
    logic         ring_read_data_valid;
    logic [127:0] ring_read_data;

    // beats
    logic        beat_valid;
    logic        beat_ready;
    logic [31:0] beat_data;
    logic [5:0]  beat_mb_x;
    logic [4:0]  beat_mb_y;

    // axi4 users
    logic        patch_read_valid;
    logic        patch_read_ready;
    logic [31:0] patch_read_address;
    logic [7:0]  patch_read_length;
    logic        patch_data_valid;
    logic        dec_read_valid;
    logic        dec_read_ready;
    logic [31:0] dec_read_address;
    logic [7:0]  dec_read_length;
    logic        dec_data_valid;
    logic        dec_data_ready;
    logic [63:0] read_data;
    logic        read_last;
    logic [1:0]  read_response;
    logic        dec_write_valid;
    logic        dec_write_ready;
    logic [31:0] dec_write_address;
    logic [7:0]  dec_write_length;
    logic        dec_wdata_valid;
    logic        dec_wdata_ready;
    logic [63:0] dec_wdata;
    logic        dec_wdata_last;
    logic        dec_write_done;

    icecap_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    icecap_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_reset_n)
    );

    icecap_reset_sync u_pix_reset_sync (
        .clk       (pix_clk),
        .rst_n_in  (pix_rst_n),
        .test_mode (test_mode),
        .rst_n_out (pix_reset_n)
    );

    // pixel input
    icecap_pixel_fifo u_pixel_fifo (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_reset_n),
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tready   (pix_tready),
        .pix_tuser    (pix_tuser),
        .pix_tlast    (pix_tlast),
        .sample_valid (sample_valid),
        .sample_luma  (sample_luma),
        .sample_first (sample_first),
        .sample_last  (sample_last),
        .pixel_reset  (pixel_reset)
    );

    icecap_line_counter u_line_counter (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .sample_valid          (sample_valid),
        .sample_luma           (sample_luma),
        .sample_first          (sample_first),
        .sample_last           (sample_last),
        .pixel_reset           (pixel_reset),
        .group_valid           (group_valid),
        .group_first           (group_first),
        .group_line            (group_line),
        .group_slot            (group_slot),
        .group_column          (group_column),
        .group_data            (group_data),
        .group_current         (group_current),
        .frame_done            (frame_done),
        .row_finishing         (row_finishing),
        .row_writer_idle       (row_writer_idle),
        .reference_reader_idle (reference_reader_idle),
        .patch_fetch_idle      (patch_fetch_idle),
        .config_stage          (config_stage),
        .config_commit         (config_commit),
        .config_next_enable    (config_next_enable),
        .config_next_rows      (config_next_rows),
        .config_rows           (config_rows),
        .config_ref_base       (config_ref_base),
        .config_ref_stride     (config_ref_stride),
        .config_dec_base0      (config_dec_base0),
        .config_dec_base1      (config_dec_base1),
        .frame_begin           (frame_begin),
        .frame_enabled         (frame_enabled),
        .frame_has_reference   (frame_has_reference),
        .frame_current         (frame_current),
        .frame_rows            (frame_rows),
        .frame_ref_base        (frame_ref_base),
        .frame_ref_stride      (frame_ref_stride),
        .frame_dec_write_base  (frame_dec_write_base),
        .frame_dec_read_base   (frame_dec_read_base),
        .rows_expired          (rows_expired),
        .status_busy           (status_busy),
        .status_buffer         (status_buffer),
        .frame_counted         (frame_counted),
        .frame_dropped         (frame_dropped),
        .line_error            (line_error)
    );

    // current frame stores
    icecap_ring u_ring (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .group_valid          (group_valid),
        .group_first          (group_first),
        .group_line           (group_line),
        .group_slot           (group_slot),
        .group_column         (group_column),
        .group_data           (group_data),
        .ring_read_valid      (ring_read_valid),
        .ring_read_slot       (ring_read_slot),
        .ring_read_mb_x       (ring_read_mb_x),
        .ring_read_data_valid (ring_read_data_valid),
        .ring_read_data       (ring_read_data)
    );

    icecap_decimator u_decimator (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .group_valid         (group_valid),
        .group_first         (group_first),
        .group_line          (group_line),
        .group_column        (group_column),
        .group_data          (group_data),
        .group_current       (group_current),
        .frame_begin         (frame_begin),
        .macroblocks_ready   (macroblocks_ready),
        .row_done            (row_done),
        .row_done_index      (row_done_index),
        .row_done_kept       (row_done_kept),
        .row_done_current    (row_done_current),
        .row_finishing       (row_finishing),
        .slot_held           (slot_held),
        .block_read_valid    (block_read_valid),
        .block_read_address  (block_read_address),
        .row_read_valid      (row_read_valid),
        .row_read_ready      (row_read_ready),
        .row_read_address    (row_read_address),
        .decimated_read_data (decimated_read_data)
    );

    // decimated rows to and from memory
    icecap_row_writer u_row_writer (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .frame_rows           (frame_rows),
        .frame_dec_write_base (frame_dec_write_base),
        .row_done             (row_done),
        .row_done_index       (row_done_index),
        .row_done_kept        (row_done_kept),
        .row_done_current     (row_done_current),
        .slot_held            (slot_held),
        .row_read_valid       (row_read_valid),
        .row_read_ready       (row_read_ready),
        .row_read_address     (row_read_address),
        .decimated_read_data  (decimated_read_data),
        .dec_write_valid      (dec_write_valid),
        .dec_write_ready      (dec_write_ready),
        .dec_write_address    (dec_write_address),
        .dec_write_length     (dec_write_length),
        .dec_wdata_valid      (dec_wdata_valid),
        .dec_wdata_ready      (dec_wdata_ready),
        .dec_wdata            (dec_wdata),
        .dec_wdata_last       (dec_wdata_last),
        .dec_write_done       (dec_write_done),
        .row_writer_idle      (row_writer_idle)
    );

    icecap_reference_reader u_reference_reader (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .test_mode              (test_mode),
        .frame_begin            (frame_begin),
        .frame_enabled          (frame_enabled),
        .frame_has_reference    (frame_has_reference),
        .frame_current          (frame_current),
        .frame_rows             (frame_rows),
        .rows_expired           (rows_expired),
        .frame_dec_read_base    (frame_dec_read_base),
        .rows_searched          (rows_searched),
        .reference_rows_loaded  (reference_rows_loaded),
        .reference_read_valid   (reference_read_valid),
        .reference_read_address (reference_read_address),
        .reference_read_data    (reference_read_data),
        .dec_read_valid         (dec_read_valid),
        .dec_read_ready         (dec_read_ready),
        .dec_read_address       (dec_read_address),
        .dec_read_length        (dec_read_length),
        .dec_data_valid         (dec_data_valid),
        .dec_data_ready         (dec_data_ready),
        .read_data              (read_data),
        .read_last              (read_last),
        .reference_reader_idle  (reference_reader_idle)
    );

    // search
    icecap_coarse u_coarse (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .test_mode              (test_mode),
        .frame_begin            (frame_begin),
        .frame_enabled          (frame_enabled),
        .frame_has_reference    (frame_has_reference),
        .frame_rows             (frame_rows),
        .rows_expired           (rows_expired),
        .macroblocks_ready      (macroblocks_ready),
        .block_read_valid       (block_read_valid),
        .block_read_address     (block_read_address),
        .decimated_read_data    (decimated_read_data),
        .reference_rows_loaded  (reference_rows_loaded),
        .reference_read_valid   (reference_read_valid),
        .reference_read_address (reference_read_address),
        .reference_read_data    (reference_read_data),
        .token_valid            (token_valid),
        .token_ready            (token_ready),
        .token_mb_x             (token_mb_x),
        .token_mb_y             (token_mb_y),
        .token_vector_x         (token_vector_x),
        .token_vector_y         (token_vector_y),
        .token_kind             (token_kind)
    );

    icecap_patch_fetch #(
        .REFINE_LANES (REFINE_LANES)
    ) u_patch_fetch (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .token_valid          (token_valid),
        .token_ready          (token_ready),
        .token_mb_x           (token_mb_x),
        .token_mb_y           (token_mb_y),
        .token_vector_x       (token_vector_x),
        .token_vector_y       (token_vector_y),
        .token_kind           (token_kind),
        .frame_rows           (frame_rows),
        .frame_ref_base       (frame_ref_base),
        .frame_ref_stride     (frame_ref_stride),
        .rows_expired         (rows_expired),
        .patch_read_valid     (patch_read_valid),
        .patch_read_ready     (patch_read_ready),
        .patch_read_address   (patch_read_address),
        .patch_read_length    (patch_read_length),
        .patch_data_valid     (patch_data_valid),
        .read_data            (read_data),
        .read_last            (read_last),
        .read_response        (read_response),
        .patch_token_valid    (patch_token_valid),
        .patch_token_ready    (patch_token_ready),
        .patch_token_mb_x     (patch_token_mb_x),
        .patch_token_mb_y     (patch_token_mb_y),
        .patch_token_vector_x (patch_token_vector_x),
        .patch_token_vector_y (patch_token_vector_y),
        .patch_token_kind     (patch_token_kind),
        .patch_lines_landed   (patch_lines_landed),
        .patch_line_release   (patch_line_release),
        .patch_line_select    (patch_line_select),
        .patch_line_data      (patch_line_data),
        .patch_line_error     (patch_line_error),
        .patch_fetch_idle     (patch_fetch_idle)
    );

    icecap_refine #(
        .REFINE_LANES (REFINE_LANES)
    ) u_refine (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .test_mode            (test_mode),
        .frame_rows           (frame_rows),
        .rows_expired         (rows_expired),
        .patch_token_valid    (patch_token_valid),
        .patch_token_ready    (patch_token_ready),
        .patch_token_mb_x     (patch_token_mb_x),
        .patch_token_mb_y     (patch_token_mb_y),
        .patch_token_vector_x (patch_token_vector_x),
        .patch_token_vector_y (patch_token_vector_y),
        .patch_token_kind     (patch_token_kind),
        .patch_lines_landed   (patch_lines_landed),
        .patch_line_release   (patch_line_release),
        .patch_line_select    (patch_line_select),
        .patch_line_data      (patch_line_data),
        .patch_line_error     (patch_line_error),
        .ring_read_valid      (ring_read_valid),
        .ring_read_slot       (ring_read_slot),
        .ring_read_mb_x       (ring_read_mb_x),
        .ring_read_data_valid (ring_read_data_valid),
        .ring_read_data       (ring_read_data),
        .beat_valid           (beat_valid),
        .beat_ready           (beat_ready),
        .beat_data            (beat_data),
        .beat_mb_x            (beat_mb_x),
        .beat_mb_y            (beat_mb_y)
    );

    // vector output
    icecap_vector_out u_vector_out (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_mb_x    (beat_mb_x),
        .beat_mb_y    (beat_mb_y),
        .frame_begin  (frame_begin),
        .frame_rows   (frame_rows),
        .mv_tdata     (mv_tdata),
        .mv_tvalid    (mv_tvalid),
        .mv_tready    (mv_tready),
        .mv_tuser     (mv_tuser),
        .mv_tlast     (mv_tlast),
        .frame_done   (frame_done),
        .beat_skipped (beat_skipped),
        .rows_searched (rows_searched)
    );

    // fabric
    icecap_axi_master u_axi_master (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .patch_read_valid   (patch_read_valid),
        .patch_read_ready   (patch_read_ready),
        .patch_read_address (patch_read_address),
        .patch_read_length  (patch_read_length),
        .patch_data_valid   (patch_data_valid),
        .dec_read_valid     (dec_read_valid),
        .dec_read_ready     (dec_read_ready),
        .dec_read_address   (dec_read_address),
        .dec_read_length    (dec_read_length),
        .dec_data_valid     (dec_data_valid),
        .dec_data_ready     (dec_data_ready),
        .read_data          (read_data),
        .read_last          (read_last),
        .read_response      (read_response),
        .dec_write_valid    (dec_write_valid),
        .dec_write_ready    (dec_write_ready),
        .dec_write_address  (dec_write_address),
        .dec_write_length   (dec_write_length),
        .dec_wdata_valid    (dec_wdata_valid),
        .dec_wdata_ready    (dec_wdata_ready),
        .dec_wdata          (dec_wdata),
        .dec_wdata_last     (dec_wdata_last),
        .dec_write_done     (dec_write_done),
        .dec_write_response (),
        .axi_error          (axi_error),
        .m_axi_araddr       (m_axi_araddr),
        .m_axi_arlen        (m_axi_arlen),
        .m_axi_arvalid      (m_axi_arvalid),
        .m_axi_arready      (m_axi_arready),
        .m_axi_rdata        (m_axi_rdata),
        .m_axi_rresp        (m_axi_rresp),
        .m_axi_rlast        (m_axi_rlast),
        .m_axi_rvalid       (m_axi_rvalid),
        .m_axi_rready       (m_axi_rready),
        .m_axi_awaddr       (m_axi_awaddr),
        .m_axi_awlen        (m_axi_awlen),
        .m_axi_awvalid      (m_axi_awvalid),
        .m_axi_awready      (m_axi_awready),
        .m_axi_wdata        (m_axi_wdata),
        .m_axi_wlast        (m_axi_wlast),
        .m_axi_wvalid       (m_axi_wvalid),
        .m_axi_wready       (m_axi_wready),
        .m_axi_bresp        (m_axi_bresp),
        .m_axi_bvalid       (m_axi_bvalid),
        .m_axi_bready       (m_axi_bready)
    );

    // registers
    icecap_registers u_registers (
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_reset_n),
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .config_stage       (config_stage),
        .config_commit      (config_commit),
        .config_next_enable (config_next_enable),
        .config_next_rows   (config_next_rows),
        .config_rows        (config_rows),
        .config_ref_base    (config_ref_base),
        .config_ref_stride  (config_ref_stride),
        .config_dec_base0   (config_dec_base0),
        .config_dec_base1   (config_dec_base1),
        .status_busy        (status_busy),
        .status_buffer      (status_buffer),
        .frame_counted      (frame_counted),
        .frame_dropped      (frame_dropped),
        .line_error         (line_error),
        .beat_skipped       (beat_skipped),
        .axi_error          (axi_error)
    );

    // chains are stitched in the layout
    assign scan_out = 8'b0;

endmodule
