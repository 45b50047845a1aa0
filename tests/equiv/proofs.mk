# sequential equivalence of surviving mutants against the RTL, each at the smallest scope that holds it
PROOF_WORK    ?= build/proofs
PROOF_SECONDS ?= 1200

LANE_UNITS    = common/fsc_clock_gate.v slice/fsc_lane_step.v slice/fsc_project.v slice/fsc_column_map.v \
  slice/fsc_recip_table.v
COMMAND_UNITS = common/fsc_clock_gate.v common/fsc_sram_256x128.v top/fsc_command_launch.v \
  slice/fsc_slice_control.v slice/fsc_voxel_update.v slice/fsc_column_map.v
GATHER_UNITS  = common/fsc_clock_gate.v common/fsc_sram_256x64.v slice/fsc_gather.v slice/fsc_request_fifo.v
UPDATE_UNITS  = common/fsc_clock_gate.v common/fsc_sram_256x128.v common/fsc_sram_256x64.v slice/fsc_slice_control.v \
  slice/fsc_voxel_update.v slice/fsc_column_map.v slice/fsc_gather.v slice/fsc_request_fifo.v
SLICE_UNITS   = $(filter-out common/fsc_sync2.v,$(patsubst rtl/%,%,$(SLICE_RTL)))

# mutant, scope, units and miter options of each proof
PROOF_project_valid = project_valid fsc_lane_check    LANE    --gate-define FSC_MUTATE_PORT --quiet-while rst
# the gather's outputs do not depend on the requests that it is offered in reset
PROOF_gather_reset  = none          fsc_gather_check  GATHER  --gate-define FSC_RESET_REQUESTS
# the stamp mutants, which reorder reads of one frame bank
PROOF_stamp_bit     = stamp_bit     fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=1
PROOF_stamp_next    = stamp_next    fsc_gather_check  GATHER  --gate-define FSC_SLICE_ID=2
PROOF_command_data  = command_data  fsc_command_check COMMAND
PROOF_base_ready    = base_ready    fsc_slice_check   SLICE
PROOF_byte_enable   = byte_enable   fsc_update_check  UPDATE

# controls: mutants that the bench catches, which the same scopes must find
PROOF_fault_lane    = u_sum_sign    fsc_lane_check    LANE    --quiet-while rst
PROOF_fault_command = config_load   fsc_command_check COMMAND

proof_args = $(word 1,$(PROOF_$(1))) $(word 2,$(PROOF_$(1))) $(PROOF_WORK)/$(1) $(PROOF_SECONDS) \
  "$($(word 3,$(PROOF_$(1)))_UNITS)" $(wordlist 4,99,$(PROOF_$(1)))

.PHONY: proofs
proofs: proof-project_valid proof-command_data proof-fault-lane proof-fault-command

proof-fault-%:
	tests/equiv/prove.sh $(call proof_args,fault_$*); status=$$?; \
	if [ $$status = 1 ]; then echo "control $* found"; else echo "control $* not found"; exit 1; fi

proof-%:
	tests/equiv/prove.sh $(call proof_args,$*)
