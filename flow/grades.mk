# synthesis settings that differ between the speed grades
SYNTH_EFFORT = medium
SYNTH_MARGIN = 0

ifeq ($(GRADE),fast)
# the lanes' arithmetic lost up to 100 ps from the synthesis estimate to global routing at 893 ps
SYNTH_EFFORT = high
SYNTH_MARGIN = 50
endif
