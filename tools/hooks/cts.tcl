# Options of laypnr's tree builder, added to clock_tree_synthesis

# Each clock gate is copied for each cluster of its registers, so a copy takes
# its clock near the leaves and its enable keeps most of the period. With one
# gate per map bank the gate sat 360 ps ahead of its registers and its enable
# missed by 205 ps. -clone_clock_gates makes only copies that eqcheck proves.
set cts_tool_options {-clone_clock_gates}
