# synthesis and layout settings that differ between the speed grades
SYNTH_EFFORT = medium
SYNTH_MARGIN = 0

ifeq ($(GRADE),fast)
# the lanes' arithmetic lost up to 100 ps from the synthesis estimate to global routing at 893 ps
SYNTH_EFFORT = high
SYNTH_MARGIN = 50
endif

# the top's repeaters across the slice row: buffers, or inverters, whose stage across a channel is shorter
TOP_REPEATER_KIND = buffer
ifeq ($(GRADE),fast)
# FT5 missed by 67 ps at global routing on scan_in and the commands to slice 7, eight BUFx16f stages of 55 ps
TOP_REPEATER_KIND = inverter
endif
