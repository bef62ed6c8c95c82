`timescale 1ns / 1ps
// Simulation model of the ECP5 EHXPLLL phase-locked loop.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter SIM_LOCK_CYCLES  = 64          // model only: stable reference cycles before LOCK
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The VCO runs at CLKI / CLKI_DIV * CLKFB_DIV times the divider of the feedback output, and
  // each output divides the VCO by its own divider. An output is delayed against CLKOP by
  // (CPHASE - CLKOP_CPHASE) + (FPHASE - CLKOP_FPHASE) / 8 VCO periods. LOCK rises after
  // SIM_LOCK_CYCLES reference periods within 0.1 % of each other and falls when the reference
  // stops or RST is high. CLKFB, the dynamic phase inputs, STDBY and the ENCLK inputs are
  // not modelled, and the outputs stay low until lock.
  function integer feedback_divider(input integer unused);
    begin
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")        feedback_divider = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_divider = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_divider = CLKOS3_DIV;
      else                                                          feedback_divider = CLKOP_DIV;
    end
  endfunction

  // REFERENCE WATCH
  real    reference_period = 0.0;
  real    last_reference   = -1.0;
  integer stable_cycles    = 0;
  reg     locked           = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      locked        <= 1'b0;
      stable_cycles = 0;
    end else begin
      if (last_reference >= 0.0) begin
        if (reference_period > 0.0 &&
            ($realtime - last_reference) > 0.999 * reference_period &&
            ($realtime - last_reference) < 1.001 * reference_period) begin
          if (stable_cycles < SIM_LOCK_CYCLES) stable_cycles = stable_cycles + 1;
        end else begin
          stable_cycles = 0;
        end
        reference_period = $realtime - last_reference;
      end
      last_reference = $realtime;
      if (stable_cycles >= SIM_LOCK_CYCLES) locked <= 1'b1;
    end
  end

  // A reference that stops for two periods drops the lock.
  always begin
    #(reference_period > 0.0 ? reference_period : 10.0);
    if (locked && reference_period > 0.0 && ($realtime - last_reference) > 2.0 * reference_period) begin
      locked        <= 1'b0;
      stable_cycles = 0;
    end
  end

  // OUTPUT GENERATORS
  reg [3:0] outputs = 4'd0;

  function real output_phase(input integer index);
    integer coarse, fine, base_coarse, base_fine;
    begin
      // A netlist writer may give the phases as unsigned constants, so take them as integers before subtracting
      base_coarse = CLKOP_CPHASE;
      base_fine   = CLKOP_FPHASE;
      case (index)
        0: begin coarse = CLKOP_CPHASE;  fine = CLKOP_FPHASE;  end
        1: begin coarse = CLKOS_CPHASE;  fine = CLKOS_FPHASE;  end
        2: begin coarse = CLKOS2_CPHASE; fine = CLKOS2_FPHASE; end
        default: begin coarse = CLKOS3_CPHASE; fine = CLKOS3_FPHASE; end
      endcase
      output_phase = (coarse - base_coarse) + (fine - base_fine) / 8.0;
    end
  endfunction

  function integer output_divider(input integer index);
    begin
      case (index)
        0: output_divider = CLKOP_DIV;
        1: output_divider = CLKOS_DIV;
        2: output_divider = CLKOS2_DIV;
        default: output_divider = CLKOS3_DIV;
      endcase
    end
  endfunction

  function integer output_enabled(input integer index);
    begin
      case (index)
        0: output_enabled = 1;
        1: output_enabled = CLKOS_ENABLE == "ENABLED";
        2: output_enabled = CLKOS2_ENABLE == "ENABLED";
        default: output_enabled = CLKOS3_ENABLE == "ENABLED";
      endcase
    end
  endfunction

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_output
      real vco_period, half_period, edge_time, delay;

      initial begin
        if (output_enabled(index)) begin
          forever begin
            wait (locked === 1'b1);
            vco_period  = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider(0));
            half_period = vco_period * output_divider(index) / 2.0;
            delay       = vco_period * output_phase(index);
            while (delay < 0.0) delay = delay + 2.0 * half_period;
            edge_time   = $realtime + delay;
            // Edge times are computed absolutely, so rounding to the time precision never accumulates.
            while (locked === 1'b1) begin
              if (edge_time > $realtime) #(edge_time - $realtime);
              if (locked === 1'b1) outputs[index] = ~outputs[index];
              edge_time = edge_time + half_period;
            end
            outputs[index] = 1'b0;
          end
        end
      end
    end
  endgenerate

  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = outputs[0];

endmodule
