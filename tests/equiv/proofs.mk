# sequential equivalence of surviving mutants against the RTL, each at the smallest scope that holds it
PROOF_WORK    ?= build/proofs
PROOF_SECONDS ?= 1200

LANE_UNITS    = common/fsc_clock_gate.v slice/fsc_lane_step.v slice/fsc_project.v slice/fsc_column_map.v \
  slice/fsc_recip_table.v
COMMAND_UNITS = common/fsc_clock_gate.v common/fsc_sram_256x128.v top/fsc_command_launch.v \
  slice/fsc_slice_control.v slice/fsc_voxel_update.v slice/fsc_column_map.v
STEP_UNITS    = common/fsc_clock_gate.v slice/fsc_lane_step.v slice/fsc_column_map.v
CLEAR_UNITS   = common/fsc_clock_gate.v common/fsc_sram_256x128.v slice/fsc_slice_control.v \
  slice/fsc_voxel_update.v slice/fsc_column_map.v
CONTROL_UNITS = common/fsc_clock_gate.v slice/fsc_slice_control.v
GATHER_UNITS  = common/fsc_clock_gate.v common/fsc_sram_256x64.v slice/fsc_gather.v slice/fsc_request_fifo.v
UPDATE_UNITS  = common/fsc_clock_gate.v common/fsc_sram_256x128.v common/fsc_sram_256x64.v \
  slice/fsc_voxel_update.v slice/fsc_column_map.v slice/fsc_gather.v slice/fsc_request_fifo.v
CHAIN_UNITS   = common/fsc_clock_gate.v top/fsc_up_stage.v top/fsc_list_writer.v top/fsc_scroll_engine.v \
  top/fsc_axi_master.v
SLICE_UNITS   = $(filter-out common/fsc_sync2.v,$(patsubst rtl/%,%,$(SLICE_RTL)))

# mutant (or none for the RTL twice), scope, units and miter options of each proof
PROOF_command_data  = command_data  fsc_command_check COMMAND
PROOF_byte_enable   = byte_enable   fsc_update_check  UPDATE

# slice control of the clear_address copy equals the RTL's but for the clear address, and a clear
# that runs to its end presents every address, in both
PROOF_clear_address = clear_address fsc_clear_cover_check CONTROL --must-stay-low clear_missed
# the voxel updates clear in any order given, write zeros at the clear address, read nothing then,
# and otherwise behave alike
PROOF_clear_order   = none          fsc_clear_check   CLEAR   --gate-define FSC_FREE_CLEAR \
  --clear-while clear_active --must-stay-low clear_stray

# the lane's outputs count out of reset only
PROOF_project_valid = project_valid fsc_lane_check    LANE    --gate-define FSC_MUTATE_PORT --quiet-while rst
# the gather's outputs do not depend on the requests that it is offered in reset
gather_lane   = u_gather.g_lane[$(1)]
gather_taps   = $(foreach e,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15, \
  --tap g_live[$(1)].g_entry[$(e)].tap=$(gather_lane).u_fifo.g_entry[$(e)].data) \
  --tap g_live[$(1)].tap_read_pointer=$(gather_lane).u_fifo.read_pointer \
  --tap g_live[$(1)].tap_count=$(gather_lane).u_fifo.count \
  $(foreach r,s1_valid s1_read s1_bank s1_slot s1_wq s1_wz s2_valid s2_read s2_bank s2_slot s2_miss_bound \
  s2_hit_bound,--tap g_live[$(1)].tap_$(r)=$(gather_lane).$(r))
GATHER_TAPS   = --define FSC_LIVE_VIEWS $(call gather_taps,0) $(call gather_taps,1)
PROOF_gather_reset  = none          fsc_gather_check  GATHER  $(GATHER_TAPS) --gate-define FSC_RESET_REQUESTS

# a carve starts only while the lane is idle
STEP_TAPS = --tap tap_next_column=u_step.next_column --tap tap_base_ready=u_step.base_ready
PROOF_base_ready    = base_ready    fsc_step_check    STEP    $(STEP_TAPS)
# in the slice, a carve starts only while lane 0 is idle, counted from the second cycle, when the
# scope's reset has reached the lane as it has at the start of the base_ready proof
CARVE_TAPS = --tap tap_reset=u_slice.reset_q --tap tap_carve_start=u_slice.u_control.carve_start \
  --tap tap_carving=u_slice.u_control.carving \
  $(foreach r,next_column base_ready z voxel_valid,--tap tap_$(subst z,step_z,$(r))=u_slice.g_lane[0].u_step.$(r)) \
  --tap tap_project_valid=u_slice.g_lane[0].u_project.valid --tap tap_queue_count=u_slice.u_gather.g_lane[0].u_fifo.count \
  --tap tap_s1_valid=u_slice.u_gather.g_lane[0].s1_valid --tap tap_s2_valid=u_slice.u_gather.g_lane[0].s2_valid \
  --tap tap_event_valid=u_slice.u_gather.event_valid --tap tap_column=u_slice.g_lane[0].u_voxel_update.column \
  --tap tap_update_z=u_slice.g_lane[0].u_voxel_update.z
PROOF_carve_idle    = none          fsc_carve_check   SLICE   $(CARVE_TAPS) --must-stay-low carve_busy \
  --must-stay-low count_wrong --must-stay-low column_wrong --must-stay-low idle_wrong --low-from 1

# the registers that a stray word in reset loads are compared while they can be read
CHAIN_TAPS = --tap tap_record=u_list_writer.g_entry[0].record --tap tap_record_pointer=u_list_writer.write_pointer \
  --tap tap_record_fill=u_list_writer.fill --tap tap_evict_waiting=u_scroll_engine.buffer_valid
PROOF_up_stage_valid = up_stage_valid fsc_up_chain_check CHAIN $(CHAIN_TAPS) --gate-define FSC_MUTATE_PORT

# the stamp mutants, which reorder the reads of one frame bank
PROOF_stamp_bit     = stamp_bit     fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=1
PROOF_stamp_next    = stamp_next    fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=2

# controls: mutants that the bench catches, which the same scopes must find
PROOF_fault_lane    = u_sum_sign    fsc_lane_check    LANE    --quiet-while rst
PROOF_fault_command = config_load   fsc_command_check COMMAND
PROOF_fault_step    = u_sum_sign    fsc_step_check    STEP    $(STEP_TAPS) --define FSC_LANE=1
PROOF_fault_update  = column_release fsc_update_check UPDATE
PROOF_fault_clear_address = clear_twice fsc_clear_cover_check CONTROL --must-stay-low clear_missed
PROOF_fault_clear_order = clear_data fsc_clear_check   CLEAR   --clear-while clear_active --must-stay-low clear_stray
PROOF_fault_up      = up_stage_drop fsc_up_chain_check CHAIN  $(CHAIN_TAPS) --gate-define FSC_MUTATE_PORT
PROOF_fault_gather  = event_miss    fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=3

proof_args = $(word 1,$(PROOF_$(1))) $(word 2,$(PROOF_$(1))) $(PROOF_WORK)/$(1) $(PROOF_SECONDS) \
  "$($(word 3,$(PROOF_$(1)))_UNITS)" $(wordlist 4,9999,$(PROOF_$(1)))

PROVED   = project_valid command_data byte_enable base_ready clear_address clear_order up_stage_valid
CONTROLS = lane command step update clear_address clear_order up gather

.PHONY: proofs
proofs: $(addprefix proof-,$(PROVED)) $(addprefix proof-fault-,$(CONTROLS))

proof-fault-%:
	PROOF_BMC_FRAMES=60 tests/equiv/prove.sh $(call proof_args,fault_$*); status=$$?; \
	if [ $$status = 1 ]; then echo "control $* found"; else echo "control $* not found"; exit 1; fi

proof-%:
	tests/equiv/prove.sh $(call proof_args,$*)
