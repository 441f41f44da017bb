// Simulation model of the ASAP7 fakeregfile_128x64 macro with its Liberty pins

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // A read of the address written on the same edge gives X. The check samples the
  // write pins at the read edge, which is exact while both clocks are one net.
  // The specification's write stage never reads the word that it writes in the
  // same cycle (it forwards the hold register instead), so such a read is an error.
  // The error is judged once the write port has been idle for eight edges, which
  // happens only after reset: the state before reset is random in gate simulation.
  logic [3:0] idle_edges = '0;
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if (idle_edges != 4'd8) begin
        idle_edges <= '0;
      end
    end else if (idle_edges != 4'd8) begin
      idle_edges <= idle_edges + 4'd1;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        if (idle_edges == 4'd8) begin
          $error("fakeregfile_128x64 %m: read of address %0d while it is written", raddr_in);
        end
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
