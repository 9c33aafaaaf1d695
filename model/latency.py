"""Pipeline latencies of the RTL, as used by the reference model."""

# Line g of an ADC or DAC vector is the port value during clk_conv cycle g,
# and cycle 0 starts at the first clk_conv edge after the functional reset.

# receive side
ADC_CAPTURE_CYCLES = 1   # cycles from the ADC port to the register whose conv_cycle gives the phase p
RX_FRAMES = 2            # rx(n) is the decimator output of the aligned frame that entered in frame n - RX_FRAMES

# transmit side
TX_FRAMES = 2            # u_tx[m] = u(m - TX_FRAMES)
DAC_OUTPUT_CYCLES = 0    # transmit sample c is on the DAC port in cycle c + p + DAC_OUTPUT_CYCLES
DAC_VALID_FRAMES = 1     # dac valid rises with transmit frame (first aligned frame + this)

# canceller
NEAR_OFFSET = 14         # N0, must equal ics_pkg NEAR_OFFSET
UPDATE_DELAY = 2         # UD, e(t - UD) drives the update of frame t
UPDATE_FRAME_ORIGIN = 0  # frame that the update schedule counts as frame 0 (group 0, rotation 0)

# settings
APPLY_FRAMES = 1         # settings applied in frame a govern sample a + APPLY_FRAMES onward
