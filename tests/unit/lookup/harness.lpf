# ----------------------------------------------------------------------------
# harness.lpf : clock constraint for the lookup harness
# ----------------------------------------------------------------------------
FREQUENCY PORT "clk" 133 MHZ;
