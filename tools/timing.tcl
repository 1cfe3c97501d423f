# Inputs of one gate that switch in the same window are timed one at a time,
# as sign-off's timer does. Taken together they shorten early arcs and lengthen
# late ones beyond the Liberty tables that sign-off reads alone (15 ps off the
# sum arcs of the detector's full adders at FF).
set_joint_inputs 0
