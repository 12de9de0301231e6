# sourced by flow/common.tcl after the settings; options of laypnr's own beyond OpenROAD's

# laypnr's hold repair also pads ends that already meet the hold margin, where OpenROAD's repairs only the ends
# that miss it; -hold_missed_only keeps it to those, so that no delay cell is added on a path that needs none
set hold_repair_options {-hold_missed_only}
