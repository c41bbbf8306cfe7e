# TOOL COMMANDS
# Synthesis is gatesyn, layout is laypnr (OpenROAD's commands and Tcl), simulation is
# Poppy and equivalence is eqcheck. Nothing outside tools/ names them.

# The recorded runs used eight threads. A smaller count on the command line shares the
# machine, and the layout then takes longer.
TOOL_THREADS ?= 8
TOOL_ENV := env TMPDIR=/tmp TERM=xterm

SYNTH := $(TOOL_ENV) gatesyn
PNR := $(TOOL_ENV) laypnr
SIM := $(TOOL_ENV) poppy
EQUIV := $(TOOL_ENV) eqcheck

export FLOW_HOOKS := $(CURDIR)/tools/hooks
export TOOL_THREADS

# SYNTHESIS
# $(call synthesize,LEVEL,OUT_DIR,FILE_LIST)
synthesize = $(SYNTH) tools/synth_$(1).tcl $(2) $(3)

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = $(PNR) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS) $(3)

# EQUIVALENCE
# $(call reference,TOP,FILE_LIST,OUT,LIBS) writes the RTL as the golden design, without
# the scan outputs that the RTL ties low.
reference = $(SYNTH) ref --top $(1) -f $(2) $(addprefix --lib ,$(4)) --remove-port scan_out -o $(3) --findings $(3).findings

# $(call reference_boxed,TOP,FILE_LIST,OUT,LIBS,BOXES) is the same with the named modules
# as black boxes, for a level that holds hardened blocks.
reference_boxed = $(SYNTH) ref --top $(1) -f $(2) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
    --remove-port scan_out -o $(3) --findings $(3).findings

# $(call equiv_job,TOP,CLOCKS,LIBS) prints the job. The hints are synthesis's inner
# stages, and scan_en is held low since the RTL has no scan.
equiv_job = printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock_gates: as_enables" \
    "clock: [$(subst $(space),$(comma) ,$(2))]" \
    "constants: {scan_en: 0}" \
    "hints: ['in/hints']" \
    "threads: $(TOOL_THREADS)" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'"

# $(call equiv_job_clocks,TOP,CLOCKS,LIBS) is the job for a design of several clocks, which
# eqcheck takes only without its pulse and crossing guards (control_rule off).
equiv_job_clocks = { $(call equiv_job,$(1),$(2),$(3)) && echo "control_rule: off"; }

# $(call prove,FOLDER) runs the job in its own folder, which must not be behind a link.
prove = cd $(1) && $(EQUIV) --config job.yaml

# $(call disprove,FOLDER) runs it too, and succeeds only where eqcheck finds a difference
# (exit 1), not where it gives no answer or cannot run.
disprove = ( cd $(1) && $(EQUIV) --config job.yaml; test $$? -eq 1 )

# $(sat_solver) FILE.cnf FILE.lrat is eqcheck's SAT solver alone on a DIMACS file, which
# exits 10 with a solution and 20 with a proof that there is none.
sat_solver = $(EQUIV) sat

empty :=
space := $(empty) $(empty)
comma := ,

# $(call reset_xcheck,FILE_LIST,PLUSARGS) runs the four-state reset check. The simulator starts
# every register and memory word unknown by default, which the check relies on.
reset_xcheck = $(SIM) sim -f $(1) --top xcheck_tb --seed 1 --threads $(TOOL_THREADS) $(2)

# SCAN SHIFT
# $(call scan_shift,FILE_LIST,PLUSARGS) runs the shift bench on a routed netlist in four
# states. The cells' specify blocks are off, so every cell switches without delay.
scan_shift = $(SIM) sim -f $(1) --top scan_shift_tb --seed 1 --threads $(TOOL_THREADS) -nospecify $(2)

# $(call scan_shift_timed,FILE_LIST,CORNER,SDF,REPORT) runs it with the specify blocks on
# and the SDF annotated on the design, at its minimum values for the fast corner and its
# maximum ones otherwise. Negative limits act, a violation makes its cell unknown through
# the notifier, and every violation is a row of REPORT. Values are rounded to the
# picosecond, because unrounded ones below it are dropped, which left the 0.1 ps wires to
# the output ports unannotated. Those wires act only with -sdf_port_wires.
scan_shift_timed = $(SIM) sim -f $(1) --top scan_shift_tb --seed 1 --threads $(TOOL_THREADS) \
    -sdf $(if $(filter fast,$(2)),min,max):scan_shift_tb.dut=$(3) -sdf_port_wires --sdf-round-to-precision \
    -neg_tchk -tchk_xgen -tchk_report $(4)

# $(call sdf_annotated,LOG) prints how many cell instances the run annotated, which are
# the SDF's cell records less the design's own, holding the wires. It prints the SDF
# summary instead and fails unless that shows every record, path, wire, check and macro
# applied, and no coverage clause, which the simulator adds when an instance of the
# scope has no delays or only some.
sdf_annotated = line=$$(grep '^\[sdf\]' $(1)); \
    counts=$$(sed -nE 's/.* cells ([0-9]+)\/([0-9]+) matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs 0; parse errors 0;.*/\1 \2 \3 \4 \5 \6 \7 \8/p' <<< "$$line"); \
    macros=$$(sed -nE 's/.*macro shells: ([0-9]+)\/([0-9]+) matched.*/\1 \2/p' <<< "$$line"); \
    read cells records paths paths_applied wires wires_applied checks checks_applied <<< "$${counts:-x}"; \
    read macros_applied macro_records <<< "$${macros:-0 0}"; \
    if [ $$(grep -c '^\[sdf\]' $(1)) -eq 1 ] && [ -n "$$counts" ] && [ $$cells = $$records ] && [ $$paths = $$paths_applied ] \
        && [ $$wires = $$wires_applied ] && [ $$checks = $$checks_applied ] && [ $$macros_applied = $$macro_records ] \
        && [[ $$line != *coverage:* ]] && ! grep -q 'entries were not applied' $(1); then echo $$((cells - 1)); \
    else echo "$${line:-no SDF summary}" | sed 's/ bus order:.*//'; false; fi

# $(call timing_violations,LOG) prints the count of timing-check violations from the
# simulator's summary of the checks, and fails without that summary.
timing_violations = sed -nE 's/^\[tchk\] timing checks .*: ([0-9]+) violation\(s\) on [0-9]+ instance\(s\)$$/\1/p' $(1) | grep .

# FLAT TIMING
# $(call timing_session,SCRIPT,LOG) runs one session of the router's timer on the linked
# levels, stopped after FLAT_TIMEOUT seconds.
FLAT_TIMEOUT ?= 900
timing_session = timeout $(FLAT_TIMEOUT) $(PNR) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# POWER CHECKS
# $(call netlist_simulate,FILE_LIST,TOPS,PLUSARGS) runs a bench on the final netlists in
# four states, with the cells' specify blocks off so that every cell switches at once.
netlist_simulate = $(SIM) sim -f $(1) $(addprefix --top ,$(2)) --seed 1 --threads $(TOOL_THREADS) -nospecify $(3)
