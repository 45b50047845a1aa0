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

# mutant, scope, units and miter options of each proof
# slice control of the clear_address copy equals the RTL's but for the clear address, and a clear that
# runs to its end presents every address, in both
PROOF_clear_address = clear_address fsc_clear_cover_check CONTROL --must-stay-low clear_missed
# the voxel updates clear in any order given, write zeros at the clear address and read nothing then,
# and otherwise behave alike
PROOF_clear_order   = none          fsc_clear_check   CLEAR   --gate-define FSC_FREE_CLEAR --clear-while clear_active \
  --must-stay-low clear_stray
PROOF_project_valid = project_valid fsc_lane_check    LANE    --gate-define FSC_MUTATE_PORT --quiet-while rst
# the gather's outputs do not depend on the requests that it is offered in reset
PROOF_gather_reset  = none          fsc_gather_check  GATHER  --gate-define FSC_RESET_REQUESTS
# the stamp mutants, which reorder reads of one frame bank
PROOF_stamp_bit     = stamp_bit     fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=1
PROOF_stamp_next    = stamp_next    fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=2
PROOF_up_stage_valid = up_stage_valid fsc_up_chain_check CHAIN --gate-define FSC_MUTATE_PORT
PROOF_command_data  = command_data  fsc_command_check COMMAND
STEP_TAPS = --tap tap_next_column=u_step.next_column --tap tap_base_ready=u_step.base_ready
PROOF_base_ready    = base_ready    fsc_step_check    STEP    $(STEP_TAPS)
# in the slice, a carve starts only while lane 0 is idle, which the base_ready proof assumes
CARVE_TAPS = --tap tap_reset=u_slice.reset_q --tap tap_carve_start=u_slice.u_control.carve_start \
  --tap tap_next_column=u_slice.g_lane[0].u_step.next_column --tap tap_base_ready=u_slice.g_lane[0].u_step.base_ready
# from the second cycle, when the scope's reset has reached the lane, as the base_ready proof starts there
PROOF_carve_idle    = none          fsc_carve_check   SLICE   $(CARVE_TAPS) --must-stay-low carve_busy --low-from 1
PROOF_byte_enable   = byte_enable   fsc_update_check  UPDATE

# controls: mutants that the bench catches, which the same scopes must find
PROOF_fault_lane    = u_sum_sign    fsc_lane_check    LANE    --quiet-while rst
PROOF_fault_command = config_load   fsc_command_check COMMAND
PROOF_fault_step    = u_sum_sign    fsc_step_check    STEP    $(STEP_TAPS) --define FSC_LANE=1
PROOF_fault_update  = column_release fsc_update_check UPDATE
PROOF_fault_clear_address = clear_twice fsc_clear_cover_check CONTROL --must-stay-low clear_missed
PROOF_fault_clear_order = clear_data fsc_clear_check   CLEAR   --clear-while clear_active --must-stay-low clear_stray
PROOF_fault_up      = up_stage_drop fsc_up_chain_check CHAIN  --gate-define FSC_MUTATE_PORT
PROOF_fault_gather  = event_miss    fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=3

proof_args = $(word 1,$(PROOF_$(1))) $(word 2,$(PROOF_$(1))) $(PROOF_WORK)/$(1) $(PROOF_SECONDS) \
  "$($(word 3,$(PROOF_$(1)))_UNITS)" $(wordlist 4,99,$(PROOF_$(1)))

.PHONY: proofs
proofs: proof-project_valid proof-command_data proof-fault-lane proof-fault-command

proof-fault-%:
	tests/equiv/prove.sh $(call proof_args,fault_$*); status=$$?; \
	if [ $$status = 1 ]; then echo "control $* found"; else echo "control $* not found"; exit 1; fi

proof-%:
	tests/equiv/prove.sh $(call proof_args,$*)
