# sourced by flow/common.tcl after the settings; options of laypnr's own beyond OpenROAD's

# laypnr's hold repair also pads ends that already meet the hold margin, where OpenROAD's repairs only the ends
# that miss it; -hold_missed_only keeps it to those, so that no delay cell is added on a path that needs none
set hold_repair_options {-hold_missed_only}

# laypnr times the inputs of a gate that carry one signal as switching together, which gives early edges a
# credit (2.3 ps on an AO221 into a bin RAM's write data at FF) that OpenSTA, and so sign-off, never gives;
# they are timed one by one
set_joint_inputs 0
