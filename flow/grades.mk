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

# the top's clock. the east strip's registers are balanced this many ps early at SS, since their tap ends the
# spine, whose wire speeds up less than the cells from SS to FF: in FT12 they stood 45 ps after the registers'
# mean at FF, over the fast grade's 44.7 ps of port skew, and with the list writer's 128 record entries the
# 1.06 GHz grade's stood 53 ps after it. the pass-through entry's clock gate hangs this many cells above the
# west tap's output (1 on the tap's input, more on its chain). on the tap's input the fast grade's entry stood
# 51 ps ahead of the mean at SS once the record entries had deepened the west tap's tree
TOP_EAST_LEAD = 30
TOP_ENTRY_CELLS = 0
ifeq ($(GRADE),fast)
TOP_EAST_LEAD = 40
TOP_ENTRY_CELLS = 0
endif
