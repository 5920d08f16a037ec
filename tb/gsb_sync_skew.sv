`timescale 1ns/1ps

// Stands in for rtl/gsb_sync.sv in the runs that tb/run.sh gives +sync_late. An instance whose
// path contains one of the comma-separated names takes its input late by +sync_late_ns, one core
// period unless set, which is the most that the maximum delay on the crossings lets two paths differ.
module gsb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] meta;
  realtime late_ns = 0.0;

  function automatic bit listed(input string path, input string names);
    int start = 0;
    for (int stop = 0; stop <= names.len(); stop++) begin
      if (stop == names.len() || names[stop] == ",") begin
        string name = names.substr(start, stop - 1);
        for (int at = 0; name.len() > 0 && at + name.len() <= path.len(); at++)
          if (path.substr(at, at + name.len() - 1) == name)
            return 1'b1;
        start = stop + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string names;
    real skew_ns = 1.176;
    void'($value$plusargs("sync_late_ns=%f", skew_ns));
    if ($value$plusargs("sync_late=%s", names) && listed($sformatf("%m"), names)) begin
      late_ns = skew_ns;
      $display("sync model: %m takes its input %0.3f ns late", late_ns);
    end
  end

  // Transport delay, so that every change arrives. The loop also copies the value that d holds at
  // time 0, which an event control alone would miss when a random start state differs from it.
  always begin
    arrived <= #(late_ns) d;
    @(d);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= arrived;
      q <= meta;
    end
  end

endmodule
