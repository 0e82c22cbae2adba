# Inputs of one gate that share a net are timed one at a time, as sign-off's
# timer times them. Left switching together, the shared inputs of an AO332
# on pwdata[12] came out 20 ps faster, and the timing model built its hold
# arc from that path.
set_joint_inputs 0
