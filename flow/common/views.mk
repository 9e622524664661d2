# Input transitions of the timing views, in ns at ss
# Each level's views are characterized for setup and the late clock insertion
# at these transitions, and carry them as max_transition on the input pins
# (integration notes, section Constraints). A partition input with a port
# limit in its constraints takes that limit instead (partition budget,
# section Boundary drivers and loads).
VIEW_INPUT_TRANSITION = 0.5
VIEW_CLOCK_TRANSITION = 0.3
