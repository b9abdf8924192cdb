# mrtf_top, layout margins of release 1.5

# Flat timing counts the port budgets from the mean clock arrival of every register, nearly all of them in
# the lanes, and times each lane's own netlist, while the top's layout sees the lanes through their timing
# views and counts from the arrival that its own session measures. On the top rebuilt for release 1.5's
# repair the two readings parted by up to 14 ps (run 42), so the layout works to margins that cover that.
# Sign-off keeps the uncertainties of mrtf_top_func.sdc.

# core_clk
# Setup is repaired to 12 ps beyond sign-off's 28 ps, for the port paths into the top's own registers
# (skip_ready and pstat_valid read 10 ps worse flat than on the views).
set_clock_uncertainty -setup 40 [get_clocks core_clk]

# lane inputs
# Hold at the lanes' clock pins is repaired to 16 ps beyond sign-off's 8 ps, since flat timing at FF read
# lane 2's col1_data[3] at -1.2 ps where the views gave +12.4 ps.
# A pin's own uncertainty replaces the clock's in both checks, so the setup margin is set there again.
set_clock_uncertainty -setup 40 [get_pins u_lane*/clk]
set_clock_uncertainty -hold 24 [get_pins u_lane*/clk]
