# eco1 on the partition: a frame whose e(t - 2) was saturated adapts neither
# filter.
#
# The frame's adapt bits load into u_lms.adapt_near_frame and
# u_lms.adapt_far_frame on the edge that ends slot 10, through the muxes
# u_lms._2498_ (pin A0) and u_lms._2499_ (pin A1), which take the shadows'
# near_adapt and far_adapt (nets _563_ and _564_, the inverted shadow outputs
# u_ring._019_ and u_ring._020_ inverted once more). At that edge the residual
# unit's saturation condition for the word in the residual register is still
# on its nets, since its source registers shifted_re and shifted_im hold
# until the next slot 3:
#   u_residual._0035_  real part saturated (u_residual._1243_, a21oi)
#   u_residual._1141_  imaginary part saturated (u_residual._2117_, a21oi)
# So the patch needs no state:
#   clipped_n = nor2(_0035_, _1141_)
#   clipped   = inv(clipped_n)
#   near      = nor2(u_ring._019_, clipped)   = near_adapt & !clipped, to _2498_ A0
#   far       = nor2(u_ring._020_, clipped)   = far_adapt & !clipped, to _2499_ A1
# The spares are the nearest of their kind to the nets they join (run 040
# lists the distances).

# spare gate: instance, its input pins and nets, its output pin and net
eco_gate spare33_1 {A u_residual._0035_ B u_residual._1141_} Y eco1_residual_clipped_n
eco_gate spare31_2 {A eco1_residual_clipped_n} Y eco1_residual_clipped
eco_gate spare31_1 {A u_ring._019_ B eco1_residual_clipped} Y eco1_near_adapt_held
eco_gate spare30_1 {A u_ring._020_ B eco1_residual_clipped} Y eco1_far_adapt_held

# existing pin, the net that it takes from now on
eco_pin u_lms._2498_ A0 eco1_near_adapt_held
eco_pin u_lms._2499_ A1 eco1_far_adapt_held
