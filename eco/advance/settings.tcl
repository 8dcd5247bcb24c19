# Settings of the transmit-advance ECO, beside the release's flow/settings.tcl

# repair of the new logic
set advance_hold_margin 0.10

# Clock buffers and the largest buffers stay out of the new logic, where the repair
# otherwise put a clkbuf_16 on the release's crowded sites.
set advance_dont_use {*__clkbuf_* *__buf_12 *__buf_16}

# A leaf that already takes a new clock pin counts as this much further away (um), so
# that eleven new registers on one gate's clones spread over several of them.
set advance_leaf_spread 30.0

# A buffer that takes new loads off a release net adds this cell's input to that net
set advance_tap_buffer sky130_fd_sc_hd__buf_2

# New combinational cells and buffers that no release pin holds keep off the tiles that
# eco/advance/crowded.py lists, moving this far at most (um)
set advance_crowded_reach 80.0
