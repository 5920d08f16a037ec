module gsb_top
  import gsb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       grid_valid,
  output logic                       grid_ready,
  input  logic [63:0]                grid_data,

  input  logic                       ograd_valid,
  output logic                       ograd_ready,
  input  logic [63:0]                ograd_data,

  input  logic                       pclk,
  input  logic                       presetn,
  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic                       act_valid,
  output logic                       act_ready,
  input  logic [255:0]               act_data,

  output logic                       drain_valid,
  input  logic                       drain_ready,
  output logic [255:0]               drain_data,
  output logic                       drain_last,

  output logic                       offs_valid,
  input  logic                       offs_ready,
  output logic [63:0]                offs_data,
  output logic                       offs_last,

  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_core_n;
  logic rst_apb_n;

  gsb_rst_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  gsb_rst_sync u_rst_apb (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(rst_apb_n)
  );

  // own scan chains are stitched after synthesis
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

  // stream handshakes
  // the reset term drops the outputs at the edge before the registers take the reset
  logic grid_ready_q;
  logic ograd_ready_q;
  logic act_ready_q;
  logic drain_valid_q;
  logic offs_valid_q;

  assign grid_ready = grid_ready_q & rst_core_n;
  assign ograd_ready = ograd_ready_q & rst_core_n;
  assign act_ready = act_ready_q & rst_core_n;
  assign drain_valid = drain_valid_q & rst_core_n;
  assign offs_valid = offs_valid_q & rst_core_n;

  // configuration and crossings
  logic       start_toggle;
  logic [7:0] launch_samples_m1;
  logic [3:0] launch_passes_m1;
  logic       launch_align;
  logic       ack_event;
  logic [6:0] done_delta;
  logic       jobs_open;
  logic       status_busy;
  logic       status_core_reset;
  logic       start_pending;
  logic [7:0] job_samples_m1;
  logic [3:0] job_passes_m1;
  logic       job_align;
  logic       start_take;
  logic       job_done;
  logic       core_ready;
  logic       core_busy;

  gsb_apb u_apb (
    .pclk             (pclk),
    .rst_n            (rst_apb_n),
    .scan_en          (scan_en),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .start_toggle     (start_toggle),
    .launch_samples_m1(launch_samples_m1),
    .launch_passes_m1 (launch_passes_m1),
    .launch_align     (launch_align),
    .ack_event        (ack_event),
    .done_delta       (done_delta),
    .jobs_open        (jobs_open),
    .core_busy        (status_busy),
    .core_reset       (status_core_reset)
  );

  gsb_cdc u_cdc (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .rst_apb_n        (rst_apb_n),
    .start_toggle     (start_toggle),
    .launch_samples_m1(launch_samples_m1),
    .launch_passes_m1 (launch_passes_m1),
    .launch_align     (launch_align),
    .ack_event        (ack_event),
    .done_delta       (done_delta),
    .jobs_open        (jobs_open),
    .core_busy        (status_busy),
    .core_reset       (status_core_reset),
    .core_ready       (core_ready),
    .busy             (core_busy),
    .start_pending    (start_pending),
    .job_samples_m1   (job_samples_m1),
    .job_passes_m1    (job_passes_m1),
    .job_align        (job_align),
    .start_take       (start_take),
    .job_done         (job_done)
  );

  // front end and queue
  logic                record_push;
  logic [REC_BITS-1:0] record_data;
  logic                record_pop;
  logic                head_valid;
  logic [REC_BITS-1:0] head_data;
  logic [7:0]          head_index;
  logic                head_last_sample;
  logic                head_first_pass;
  logic                head_last_pass;
  logic                frontend_busy;
  logic                wqueue_busy;

  gsb_frontend u_frontend (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .grid_valid       (grid_valid),
    .grid_ready       (grid_ready_q),
    .grid_data        (grid_data),
    .start_pending    (start_pending),
    .launch_samples_m1(job_samples_m1),
    .launch_passes_m1 (job_passes_m1),
    .launch_align     (job_align),
    .start_take       (start_take),
    .record_pop       (record_pop),
    .record_push      (record_push),
    .record_data      (record_data),
    .busy             (frontend_busy)
  );

  gsb_wqueue u_wqueue (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .push            (record_push),
    .push_data       (record_data),
    .pop             (record_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_index      (head_index),
    .head_last_sample(head_last_sample),
    .head_first_pass (head_first_pass),
    .head_last_pass  (head_last_pass),
    .busy            (wqueue_busy)
  );

  // dispatch and band
  logic                allow;
  logic                dispatch_half;
  logic                go;
  logic                pass_end;
  logic                upd_valid;
  logic [1:0]          upd_beat;
  logic                upd_half;
  logic [REC_BITS-1:0] upd_rec;
  logic [63:0]         upd_grad;
  logic                dispatch_busy;

  gsb_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .ograd_valid(ograd_valid),
    .ograd_ready(ograd_ready_q),
    .ograd_data (ograd_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .allow      (allow),
    .half       (dispatch_half),
    .go         (go),
    .pop        (record_pop),
    .pass_end   (pass_end),
    .upd_valid  (upd_valid),
    .upd_beat   (upd_beat),
    .upd_half   (upd_half),
    .upd_rec    (upd_rec),
    .upd_grad   (upd_grad),
    .busy       (dispatch_busy)
  );

  // passes, halves and sweep
  logic       slice_rst_n;
  logic       sweep;
  logic [6:0] sweep_addr;
  logic       tile_done;
  logic       tile_half;
  logic [1:0] act_full;
  logic       drain_request;
  logic       drain_take;
  logic       drain_done;
  logic       drain_done_half;
  logic       offs_written;
  logic [1:0] offs_drained;
  logic       offs_job_end;
  logic       drain_tile_end;
  logic       drain_busy;
  logic       offset_busy;

  gsb_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .slice_rst_n     (slice_rst_n),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .head_index      (head_index),
    .head_last_sample(head_last_sample),
    .head_first_pass (head_first_pass),
    .head_last_pass  (head_last_pass),
    .allow           (allow),
    .go              (go),
    .pass_end        (pass_end),
    .half            (dispatch_half),
    .tile_done       (tile_done),
    .tile_half       (tile_half),
    .act_full        (act_full),
    .drain_request   (drain_request),
    .drain_take      (drain_take),
    .drain_done      (drain_done),
    .drain_done_half (drain_done_half),
    .offs_written    (offs_written),
    .offs_drained    (offs_drained),
    .offs_job_end    (offs_job_end),
    .drain_tile_end  (drain_tile_end),
    .job_done        (job_done),
    .units_busy      (frontend_busy | wqueue_busy | dispatch_busy | drain_busy | offset_busy),
    .busy            (core_busy)
  );

  // tile load
  logic         slice_act_valid;
  logic [8:0]   slice_act_addr;
  logic [255:0] slice_act_data;

  gsb_tileload u_tileload (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .act_valid  (act_valid),
    .act_ready  (act_ready_q),
    .act_data   (act_data),
    .act_full   (act_full),
    .tile_done  (tile_done),
    .tile_half  (tile_half),
    .slice_valid(slice_act_valid),
    .slice_addr (slice_act_addr),
    .slice_data (slice_act_data)
  );

  // gradient drain
  logic                slice_drain_rd;
  logic                slice_drain_half;
  logic [8:0]          slice_drain_addr;
  logic [SLICES-1:0]   slice_drain_dvalid;
  logic [255:0]        slice_drain_data;

  gsb_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .request     (drain_request),
    .take        (drain_take),
    .done        (drain_done),
    .done_half   (drain_done_half),
    .slice_rd    (slice_drain_rd),
    .slice_half  (slice_drain_half),
    .slice_addr  (slice_drain_addr),
    .slice_dvalid(slice_drain_dvalid),
    .slice_data  (slice_drain_data),
    .drain_valid (drain_valid_q),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .busy        (drain_busy)
  );

  assign drain_tile_end = drain_valid_q & drain_ready & drain_last;

  // offset gradients
  logic [SLICES-1:0] slice_offs_valid;
  logic [255:0]      slice_offs_data;

  gsb_offset u_offset (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .info_push       (go),
    .info_index      (head_index),
    .info_last_sample(head_last_sample),
    .info_last_pass  (head_last_pass),
    .part_valid      (slice_offs_valid),
    .part_data       (slice_offs_data),
    .written         (offs_written),
    .drained         (offs_drained),
    .offs_valid      (offs_valid_q),
    .offs_ready      (offs_ready),
    .offs_data       (offs_data),
    .offs_last       (offs_last),
    .job_done        (offs_job_end),
    .busy            (offset_busy)
  );

  // slices, west to east
  gsb_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_OWN_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_half    (upd_half),
    .upd_rec     (upd_rec),
    .upd_grad    (upd_grad[15:0]),
    .act_valid   (slice_act_valid),
    .act_addr    (slice_act_addr),
    .act_data    (slice_act_data[63:0]),
    .drain_rd    (slice_drain_rd),
    .drain_half  (slice_drain_half),
    .drain_addr  (slice_drain_addr),
    .drain_data  (slice_drain_data[63:0]),
    .drain_dvalid(slice_drain_dvalid[0]),
    .offs_valid  (slice_offs_valid[0]),
    .offs_data   (slice_offs_data[63:0])
  );

  gsb_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_OWN_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_half    (upd_half),
    .upd_rec     (upd_rec),
    .upd_grad    (upd_grad[31:16]),
    .act_valid   (slice_act_valid),
    .act_addr    (slice_act_addr),
    .act_data    (slice_act_data[127:64]),
    .drain_rd    (slice_drain_rd),
    .drain_half  (slice_drain_half),
    .drain_addr  (slice_drain_addr),
    .drain_data  (slice_drain_data[127:64]),
    .drain_dvalid(slice_drain_dvalid[1]),
    .offs_valid  (slice_offs_valid[1]),
    .offs_data   (slice_offs_data[127:64])
  );

  gsb_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_OWN_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_half    (upd_half),
    .upd_rec     (upd_rec),
    .upd_grad    (upd_grad[47:32]),
    .act_valid   (slice_act_valid),
    .act_addr    (slice_act_addr),
    .act_data    (slice_act_data[191:128]),
    .drain_rd    (slice_drain_rd),
    .drain_half  (slice_drain_half),
    .drain_addr  (slice_drain_addr),
    .drain_data  (slice_drain_data[191:128]),
    .drain_dvalid(slice_drain_dvalid[2]),
    .offs_valid  (slice_offs_valid[2]),
    .offs_data   (slice_offs_data[191:128])
  );

  gsb_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_OWN_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .upd_valid   (upd_valid),
    .upd_beat    (upd_beat),
    .upd_half    (upd_half),
    .upd_rec     (upd_rec),
    .upd_grad    (upd_grad[63:48]),
    .act_valid   (slice_act_valid),
    .act_addr    (slice_act_addr),
    .act_data    (slice_act_data[255:192]),
    .drain_rd    (slice_drain_rd),
    .drain_half  (slice_drain_half),
    .drain_addr  (slice_drain_addr),
    .drain_data  (slice_drain_data[255:192]),
    .drain_dvalid(slice_drain_dvalid[3]),
    .offs_valid  (slice_offs_valid[3]),
    .offs_data   (slice_offs_data[255:192])
  );

endmodule
