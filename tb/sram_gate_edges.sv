// SRAM clock gate edges

package sram_gate_edges_pkg;

  localparam int KIND_512 = 0;
  localparam int KIND_256 = 1;
  localparam int KINDS    = 2;
  localparam int PORTS    = 2;

  int     instances                     = 0;
  int     gated [KINDS][PORTS]          = '{'{0, 0}, '{0, 0}};
  longint checked [KINDS][PORTS]        = '{'{0, 0}, '{0, 0}};
  longint access_misses [KINDS][PORTS]  = '{'{0, 0}, '{0, 0}};
  longint closing_misses [KINDS][PORTS] = '{'{0, 0}, '{0, 0}};

  function automatic string kind_name(int kind);
    return kind == KIND_512 ? "sram_512x32" : "sram_256x32";
  endfunction

  function automatic string port_name(int port);
    return port == 0 ? "write" : "read";
  endfunction

  function automatic string summary();
    string text;
    longint misses;
    text   = "SRAM gate edges:";
    misses = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      text = {text, " ", kind_name(kind)};
      for (int port = 0; port < PORTS; port++) begin
        text = {text, $sformatf(" %s %0d ports %0d accesses", port_name(port), gated[kind][port], checked[kind][port])};
        misses += access_misses[kind][port] + closing_misses[kind][port];
      end
      text = {text, ";"};
    end
    return {text, $sformatf(" %0d edges missed", misses)};
  endfunction

endpackage

module sram_gate_edges #(
  parameter int KIND             = 0,
  parameter bit GATE_WRITE_CLOCK = 1'b0,
  parameter bit GATE_READ_CLOCK  = 1'b0
) (
  input logic clk,
  input logic scan_mode,
  input logic write_enable,
  input logic read_enable,
  input logic write_clk,
  input logic read_clk
);

  import sram_gate_edges_pkg::*;

  localparam bit GATED [PORTS] = '{GATE_WRITE_CLOCK, GATE_READ_CLOCK};

  int    index;
  string path;
  logic  selects [PORTS];
  logic  port_clks [PORTS];

  assign selects[0]   = write_enable;
  assign selects[1]   = read_enable;
  assign port_clks[0] = write_clk;
  assign port_clks[1] = read_clk;

  // Register the gated ports of this wrapper
  initial begin
    index = instances++;
    path  = $sformatf("%m");
    for (int port = 0; port < PORTS; port++)
      if (GATED[port]) gated[KIND][port]++;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    if (GATED[port]) begin : g_gated
      bit accessed;
      bit accessed_last;
      bit pulsed;
      bit reported;

      // Sample the select that the macro latches at this edge
      always @(posedge clk) begin
        accessed_last = accessed;
        accessed      = selects[port] === 1'b1 && scan_mode === 1'b0;
      end

      always @(posedge port_clks[port]) begin
        pulsed = 1'b1;
      end

      // Judge the last rising edge of clk at the falling edge, where the gated clock has settled.
      // Only the first miss of a port goes to the bench, so that one port's misses do not use up
      // its error prints before another port's first one.
      always @(negedge clk) begin
        string problem;
        problem = "";
        if (accessed && !pulsed) begin
          access_misses[KIND][port]++;
          problem = "at the edge of an access";
        end else if (accessed_last && !pulsed) begin
          closing_misses[KIND][port]++;
          problem = "in the cycle after an access";
        end
        if (accessed_last) checked[KIND][port]++;
        if (problem != "" && !reported) begin
          trigger_engine_inside_tb.bench.fail($sformatf("%s %s clock did not pulse %s in %s", kind_name(KIND),
                                                        port_name(port), problem, path));
          reported = 1'b1;
        end
        pulsed = 1'b0;
      end
    end
  end

  // Print the counts once, and the misses of every port, past the bench's limit on error prints
  final begin
    if (index == 0) begin
      $display("INFO %s", summary());
      for (int kind = 0; kind < KINDS; kind++)
        for (int port = 0; port < PORTS; port++) begin
          if (access_misses[kind][port] > 0)
            $display("ERROR %s %s clock did not pulse at the edge of %0d accesses", kind_name(kind), port_name(port),
                     access_misses[kind][port]);
          if (closing_misses[kind][port] > 0)
            $display("ERROR %s %s clock did not pulse in the cycle after %0d accesses", kind_name(kind),
                     port_name(port), closing_misses[kind][port]);
        end
    end
  end

endmodule

// Watch the clock pins of the macro itself
bind sram_512x32 sram_gate_edges #(
  .KIND             (sram_gate_edges_pkg::KIND_512),
  .GATE_WRITE_CLOCK (GATE_WRITE_CLOCK),
  .GATE_READ_CLOCK  (GATE_READ_CLOCK)
) u_gate_edges (
  .clk          (clk),
  .scan_mode    (scan_mode),
  .write_enable (write_enable),
  .read_enable  (read_enable),
  .write_clk    (u_macro.clk0),
  .read_clk     (u_macro.clk1)
);

bind sram_256x32 sram_gate_edges #(
  .KIND             (sram_gate_edges_pkg::KIND_256),
  .GATE_WRITE_CLOCK (GATE_WRITE_CLOCK),
  .GATE_READ_CLOCK  (GATE_READ_CLOCK)
) u_gate_edges (
  .clk          (clk),
  .scan_mode    (scan_mode),
  .write_enable (write_enable),
  .read_enable  (read_enable),
  .write_clk    (u_macro.clk0),
  .read_clk     (u_macro.clk1)
);
