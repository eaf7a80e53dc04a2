# ------------------------------------------------------------------------------
#  cut_rule_registers.txt : layout flip-flops of the cut rule's state
# ------------------------------------------------------------------------------

# patched RTL        release 1.4 layout
u_seq.cut_turn       u_seq.cut_spacing[2]
u_seq.end_held[0]    u_seq.header_open[0]
u_seq.end_held[1]    u_seq.header_open[1]
u_seq.end_guard[0]   u_seq.cut_spacing[0]
u_seq.end_guard[1]   u_seq.cut_spacing[1]
