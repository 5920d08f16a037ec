module gsb_apb
  import gsb_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        start_toggle,
  output logic [7:0]  launch_samples_m1,
  output logic [3:0]  launch_passes_m1,
  output logic        launch_align,
  input  logic        ack_event,
  input  logic [6:0]  done_delta,
  input  logic        jobs_open,
  input  logic        core_busy,
  input  logic        core_reset
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;

  // phases
  // verdict and read data are taken as a transfer enters its access phase, which keeps
  // PSLVERR and PRDATA on registers, and a transfer begun in reset waits one cycle for them
  logic pready_q;
  logic capture;
  logic complete;
  logic start_write;

  assign capture = psel & (~penable | ~pready_q);
  assign complete = psel & penable & pready_q;
  assign start_write = pwrite & (paddr == ADDR_CTRL) & pwdata[0];

  // configuration
  logic [7:0] config_samples_m1;
  logic [3:0] config_passes_m1;
  logic       config_align;
  logic       config_clk;

  gsb_clock_gate u_gate_config (
    .clk    (pclk),
    .enable ((complete & pwrite & (paddr == ADDR_CONFIG)) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_samples_m1 <= 8'd0;
      config_passes_m1 <= 4'd0;
      config_align <= 1'b0;
    end else begin
      config_samples_m1 <= pwdata[7:0];
      config_passes_m1 <= pwdata[11:8];
      config_align <= pwdata[16];
    end
  end

  // start
  logic start_accept;
  logic start_fire;
  logic start_launch;
  logic pslverr_q;
  logic held;
  logic aborted;
  logic launch_clk;

  assign start_fire = complete & start_accept;

  // A START judged before the core reset was seen but completing at the edge where it is seen is
  // aborted there and its toggle is not flipped, so the abort does not rely on the core dropping it.
  assign start_launch = start_fire & ~core_reset;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      start_accept <= 1'b0;
      pslverr_q <= 1'b0;
      start_toggle <= 1'b0;
      held <= 1'b0;
      aborted <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      start_accept <= capture & start_write & ~held & ~core_reset;
      pslverr_q <= capture & start_write & (held | core_reset);
      start_toggle <= start_toggle ^ start_launch;
      held <= start_launch | (held & ~ack_event & ~core_reset);
      aborted <= (core_reset & (held | jobs_open | start_fire))
               | (aborted & ~(complete & pwrite & (paddr == ADDR_STATUS) & pwdata[2]));
    end
  end

  // the launch register stays still from the toggle until the core's acknowledge
  gsb_clock_gate u_gate_launch (
    .clk    (pclk),
    .enable (start_launch),
    .scan_en(scan_en),
    .gclk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_samples_m1 <= config_samples_m1;
    launch_passes_m1 <= config_passes_m1;
    launch_align <= config_align;
  end

  // completed jobs
  logic [7:0] done_count;
  logic       done_clk;

  gsb_clock_gate u_gate_done (
    .clk    (pclk),
    .enable ((done_delta != 7'd0) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      done_count <= 8'd0;
    end else begin
      done_count <= done_count + 8'(done_delta);
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] prdata_q;
  logic        read_clk;

  always_comb begin
    read_value = 32'd0;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONFIG: begin
        read_value = {15'd0, config_align, 4'd0, config_passes_m1, config_samples_m1};
      end
      ADDR_STATUS: begin
        read_value = {16'd0, done_count, 4'd0, core_reset, aborted, core_busy, held};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  gsb_clock_gate u_gate_read (
    .clk    (pclk),
    .enable (capture | ~rst_n),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= pwrite ? 32'd0 : read_value;
    end
  end

  assign prdata = prdata_q & {32{rst_n}};
  assign pready = pready_q & rst_n;
  assign pslverr = pslverr_q & rst_n;

  // checks
  no_fire_while_held: assert property (@(posedge pclk) disable iff (!rst_n)
    !(start_fire && held));
  no_event_in_core_reset: assert property (@(posedge pclk) disable iff (!rst_n)
    !core_reset || (!ack_event && (done_delta == 7'd0)));

endmodule
