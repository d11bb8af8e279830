# SETTINGS OF THE 1.2 GHZ SPEED GRADE
# Sourced after flow/settings.tcl when the grade is built; each line changes a
# setting of the 1.0 GHz grade, with its reason. The outline, rows, pins and
# power grid are the 1.0 GHz grade's and are not changed here.

# PINS
# Every pin as the 1.0 GHz grade's abstract has it, written by
# scripts/pins_from_lef.py from that abstract.
set pin_file flow/grade_1g2_pins.tcl
