# Each round takes the endpoints that miss its targets on the database of the round before, timed
# with that database's sign-off parasitics, and may change only the fan-in cones of those endpoints.
# Targets are slack in ps at the slow corner (setup) and the fast corner (hold).

# setup ends under target, by sizes and threshold swaps alone, and hold cells only where these
# break hold
dict set eco_rounds 1 {
    setup_target 0.0
    hold_target 0.0
    moves {size vt}
}

# the ends that sizing left, with buffers and clones as well
dict set eco_rounds 2 {
    setup_target 0.0
    hold_target 0.0
    moves {size vt buffer clone}
}

# the ends that the first two rounds left, with the same moves, timed again with the parasitics of
# round 2's routing; with none left it changes nothing
dict set eco_rounds 3 {
    setup_target 0.0
    hold_target 0.0
    moves {size vt buffer clone}
}
