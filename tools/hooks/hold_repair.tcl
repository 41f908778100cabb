# hold repair pads only the ends that miss the margin; laypnr otherwise keeps slack in hand at ends that already
# meet it, which at the top added about 3,000 buffers in one routed repair that found 53 ends to mend
repair_timing -hold -hold_missed_only -hold_margin $hold_margin
