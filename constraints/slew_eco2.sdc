# Release 1.3 transition limit

# Tighten the transition limit
# Release 1.3 gives back the margin that release 1.2's ECO used up, so every pin is held to
# 0.60 ns in place of the 0.75 ns that the modes set.
set_max_transition 0.60 [current_design]
