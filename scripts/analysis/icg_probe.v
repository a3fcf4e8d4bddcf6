// One clock gate and two scan flops behind it, for scripts/analysis/icg_probe.tcl
module icg_probe (input clk, input ena, input se, input si, input d, output q1);
  wire gclk, qn0;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_f0 (.CLK(gclk), .D(d), .SI(si), .SE(se), .QN(qn0));
  SDFHx1_ASAP7_75t_R u_f1 (.CLK(gclk), .D(qn0), .SI(qn0), .SE(se), .QN(q1));
endmodule
