# hold repair in a routed change pads only the ends that miss the margin; laypnr otherwise keeps slack in hand at
# ends that just meet it, which added a thousand buffers to a top whose worst hold already met the margin
repair_timing -hold -hold_missed_only -hold_margin $::env(ECO_HOLD_MARGIN)
