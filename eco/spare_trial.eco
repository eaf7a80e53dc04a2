# ------------------------------------------------------------------------------
#  spare_trial.eco : trial metal-only change with one spare buffer
# ------------------------------------------------------------------------------

# No change of function: spare_c02_buf_0 is put between the register
# u_dstore.capture[2][11] and its load _31863_/B1, 11 um from the buffer.
# The net lies on a core_clk path from that register to
# u_host.host_rd_data[11]. Flow timing of the final layout gave at the load
# pin a setup slack of 5.636 ns (slow corner) and a hold slack of 0.462 ns,
# so the buffer's delay costs no path anything.

create   eco_capture_2_11
connect  _31863_/B1         eco_capture_2_11
connect  spare_c02_buf_0/A  u_dstore.capture[2][11]
connect  spare_c02_buf_0/X  eco_capture_2_11
