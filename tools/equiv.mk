# Equivalence of each level's last netlist with the RTL (eqcheck)

.PHONY: equiv equiv-bad $(addprefix equiv-,$(LEVELS))

EQUIV_BUDGET_S ?= 1800
EQUIV_SCAN_OUT := scan_out
EQUIV_CONSTANTS := scan_en=0
EQUIV_STAGES := 1_floorplan 2_scan 3_pdn 4_global 5_stitched 6_placed 7_cts 8_route

# The last netlist of a level is the newest of final.v, the stage databases
# and synth.v. It is looked up when the proof starts, after any layout run in
# the same make call. A database is proved through a netlist written from it.
equiv_candidates = $(foreach file,final.v $(addsuffix .odb,$(EQUIV_STAGES)) synth.v,build/$(1)/$(file))

# Macros keep their Liberty and are compared at their pins. A hardened
# level below is a black box with a proof of its own, so its views stay out.
equiv_libs = $(LIBS_SS) $(filter-out views/%,$(SYNTH_EXTRA_LIBS_$(1)))

EQUIV_LEVELS := $(foreach level,$(LEVELS),$(if $(wildcard $(call equiv_candidates,$(level))),$(level)))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
	@for level in $(filter-out $(EQUIV_LEVELS),$(LEVELS)); do echo "$$level: no netlist yet, not proved"; done
	@test -n "$(EQUIV_LEVELS)" || { echo "no level has a netlist"; exit 1; }

# One proof: level, working folder, extra options of the job.
# The checker refuses symbolic links and inputs in its own folder, so it
# runs under the physical path with its inputs in in/. A proof never
# starts the layout again, so the source is no prerequisite.
equiv_run = \
	source=$$(ls -t $(call equiv_candidates,$(1)) 2>/dev/null | head -1); \
	if [ -z "$$source" ]; then echo "$(1): no netlist to prove"; exit 1; fi; \
	echo "$(1): proving $$source"; \
	rm -rf $(2) && mkdir -p $(2)/in && \
	netlist=$$source; \
	case $$source in *.odb) \
	  netlist=$(2)/$$(basename $$source .odb).v; \
	  printf 'read_db %s\nwrite_verilog %s\n' $$source $$netlist > $(2)/write_netlist.tcl; \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2)/write_netlist.log $(2)/write_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(2)/write_netlist.log; exit 1; };; \
	esac; \
	$(GATESYN) ref --top $(call design_top,$(1)) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) \
	  --findings $(2)/in/ref.v.findings -o $(2)/in/ref.v $(call design_files,$(1)) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }; \
	python3 tools/equiv_job.py --design designs/$(1).json --netlist $$netlist --dir $(2) \
	  $(addprefix --lib ,$(call equiv_libs,$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) \
	  $(addprefix --constant ,$(EQUIV_CONSTANTS)) $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--cut-box-pin $(box):scan_in) \
	  --threads $(THREADS) --budget $(EQUIV_BUDGET_S) $(3) || exit 1; \
	start=$$(date +%s); \
	( cd $(2) && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	grep -h "Verdict:" $(2)/eqcheck.out | sed 's/.*Verdict:/Verdict:/' || tail -5 $(2)/eqcheck.out; \
	echo "$(1): $$source against the RTL, exit $$status after $$(( $$(date +%s) - start )) s"

define equiv_level
equiv-$(1): tools/equiv_job.py
	@$$(call equiv_run,$(1),build/$(1)/equiv); exit $$$$status
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

# The checker must reject the tile's netlist with two inputs of one AO21
# swapped (A1 & A2 | B becomes B & A2 | A1). Only exit 1, not equivalent,
# passes here, so no answer (2) or a refusal fails.
EQUIV_BAD_LEVEL := sinr_tile
EQUIV_BAD_SWAP := AO21x1_ASAP7_75t_[LS]:A1:B

equiv-bad: tools/equiv_job.py
	@$(call equiv_run,$(EQUIV_BAD_LEVEL),build/$(EQUIV_BAD_LEVEL)/equiv_bad,--mutate '$(EQUIV_BAD_SWAP)'); \
	if [ $$status -ne 1 ]; then echo "the checker did not reject the changed netlist"; exit 1; fi; \
	echo "the changed netlist is rejected, as it must be"
