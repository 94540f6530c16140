# Vertically causal context: the coder's row below, gated by style bit 3 of the block being coded.
# A mux with A1 low passes below_sig only while style bit 3 is clear. below_sign needs no gate,
# because every context reads it together with below_sig[1].
# Each lane's style bit reaches its gates through a repeater of its own, because the flop's net
# already has three loads and the gates, with their copies on shared hold paths, can need six.

lane0_style  a21o new:lane0_style3 A1=q:g_lane[0].u_lane.code_desc_style[3] A2=high B1=low
lane0_below0 mux2 loads:q:g_lane[0].u_lane.u_coder.below_sig[0] S=new:lane0_style3 A0=q:g_lane[0].u_lane.u_coder.below_sig[0] A1=low
lane0_below1 mux2 loads:q:g_lane[0].u_lane.u_coder.below_sig[1] S=new:lane0_style3 A0=q:g_lane[0].u_lane.u_coder.below_sig[1] A1=low
lane0_below2 mux2 loads:q:g_lane[0].u_lane.u_coder.below_sig[2] S=new:lane0_style3 A0=q:g_lane[0].u_lane.u_coder.below_sig[2] A1=low

lane1_style  a21o new:lane1_style3 A1=q:g_lane[1].u_lane.code_desc_style[3] A2=high B1=low
lane1_below0 mux2 loads:q:g_lane[1].u_lane.u_coder.below_sig[0] S=new:lane1_style3 A0=q:g_lane[1].u_lane.u_coder.below_sig[0] A1=low
lane1_below1 mux2 loads:q:g_lane[1].u_lane.u_coder.below_sig[1] S=new:lane1_style3 A0=q:g_lane[1].u_lane.u_coder.below_sig[1] A1=low
lane1_below2 mux2 loads:q:g_lane[1].u_lane.u_coder.below_sig[2] S=new:lane1_style3 A0=q:g_lane[1].u_lane.u_coder.below_sig[2] A1=low

lane2_style  a21o new:lane2_style3 A1=q:g_lane[2].u_lane.code_desc_style[3] A2=high B1=low
lane2_below0 mux2 loads:q:g_lane[2].u_lane.u_coder.below_sig[0] S=new:lane2_style3 A0=q:g_lane[2].u_lane.u_coder.below_sig[0] A1=low
lane2_below1 mux2 loads:q:g_lane[2].u_lane.u_coder.below_sig[1] S=new:lane2_style3 A0=q:g_lane[2].u_lane.u_coder.below_sig[1] A1=low
lane2_below2 mux2 loads:q:g_lane[2].u_lane.u_coder.below_sig[2] S=new:lane2_style3 A0=q:g_lane[2].u_lane.u_coder.below_sig[2] A1=low
