# BENCH
# Faults of the insert rule in revision B's RTL, each of which the eco run must tell from the model
[[fault]]
patch = "tests/cases/eco_drop_moves_pointer.patch"
fails = "bench:run/test=eco*"

[[fault]]
patch = "tests/cases/eco_flag_kept_at_clear.patch"
fails = "bench:run/test=eco*"

[[fault]]
patch = "tests/cases/eco_flag_kept_at_reset.patch"
fails = "bench:run/test=eco*"

[[fault]]
patch = "tests/cases/eco_intra_clears_flag.patch"
fails = "bench:run/test=eco*"

[[fault]]
patch = "tests/cases/eco_second_vector_not_compared.patch"
fails = "bench:run/test=eco*"

[[fault]]
patch = "tests/cases/eco_type_not_compared.patch"
fails = "bench:run/test=eco*"

# Revision A's MV bank under revision B's bench, and revision A's bench on revision B's RTL
[[fault]]
name = "rtl_of_revision_a"
build = "cp rtl/mv_bank.sv build/eco/rtl/mv_bank.sv"
fails = "bench:run/test=eco*"

[[fault]]
name = "bench_of_revision_a"
build = "cp tb/napoli_model.sv tb/napoli_tb.sv build/eco/tb/"
fails = "bench:run/test=eco*"

# NEW FLOP
# The copies that faults run in lack the flow's larger databases, so make gets -o on the layout steps that a check
# reads, or it would rebuild both layouts. A damaged file is newer than what was made from it, so that is made again.
[[fault]]
name = "stray_clock"
build = '''flop=$(awk '$1 == "valid_flag" { print $2 }' build/eco/layout/eco_spares.txt) && sed -i "/ $flop /s/\.CLK([^)]*)/.CLK(stray_clock)/" build/eco/layout/napoli_eco_final.v'''
command = "make check-eco-flop -o build/eco/layout/eco.done -o build/layout/eco.done"
says = "FAIL  clock net stray_clock"
needs = ["build/eco/layout/napoli_eco_final.v", "build/eco/layout/eco_spares.txt", "build/layout/napoli_final.v"]

# SCAN
[[fault]]
name = "scan_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/eco/layout/napoli_eco_final.v --out build/eco/layout/chains.txt --cut 3 --cut-out build/eco/layout/cut.v && mv build/eco/layout/cut.v build/eco/layout/napoli_eco_final.v"
command = "make build/eco/checks/scan_shift.pass SCAN_NETLIST=build/eco/layout/napoli_eco_final.v CHECKS_DIR=build/eco/checks THREADS=1 -o build/eco/layout/eco.done"
says = "FAIL  chain 3 breaks"
needs = ["build/eco/layout/napoli_eco_final.v"]

# The chains are traced before the cut and the list is then made newer than the netlist, so that the shift itself
# must find the break
[[fault]]
name = "scan_shift_cut"
build = "make build/eco/checks/scan_chains.txt SCAN_NETLIST=build/eco/layout/napoli_eco_final.v CHECKS_DIR=build/eco/checks -o build/eco/layout/eco.done && python3 scripts/scan_chains.py --netlist build/eco/layout/napoli_eco_final.v --out build/eco/layout/chains.txt --cut 3 --cut-out build/eco/layout/cut.v && mv build/eco/layout/cut.v build/eco/layout/napoli_eco_final.v && touch build/eco/checks/scan_chains.txt"
command = "make build/eco/checks/scan_shift.pass SCAN_NETLIST=build/eco/layout/napoli_eco_final.v CHECKS_DIR=build/eco/checks THREADS=1 -o build/eco/layout/eco.done"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/layout/napoli_eco_final.v"]

# CLOCK TREE
# Bounds that no routed tree meets. An earlier result does not depend on the Makefile, so it is removed.
# A pending row covers only the late figure it states, with the skew within its bound, so the 1 ps skew bound is
# caught as a miss that no row lists.
[[fault]]
name = "clock_bounds"
build = '''sed -i -E 's/^(CLOCK_INSERTION_LIMIT =).*/\1 50/; s/^(CLOCK_SKEW_LIMIT =).*/\1 1/' Makefile && rm -f build/eco/checks/clock_tree.txt'''
command = "make check-eco-clock NUM_CORES=1 -o build/eco/layout/eco.done"
says = "FAIL  clock_tree:"
needs = ["build/flow/results/asap7/napoli/eco/6_final.odb", "build/flow/results/asap7/napoli/eco/6_final.spef"]

# HAND-OFF VIEWS
[[fault]]
name = "sdc_missing_port"
build = "echo 'set_load 10 [get_ports lst_parity]' >> constraints/func.sdc"
command = "make build/views/revision_b/sdc_func_slow.pass NUM_CORES=1 -o build/eco/layout/eco.done"
says = "FAIL  SDC napoli_eco_func_slow.sdc"
needs = ["build/flow/results/asap7/napoli/eco/6_final.odb", "build/eco/layout/napoli_eco_final.spef", "build/eco/layout/napoli_eco_final.v"]

# EQUIVALENCE
# The carried-back netlist with its no_repeat gate made a NOR, which stops every insert. Only at a release, because
# the proof of the clean copy takes 7 to 9 minutes at four threads and the counterexample 3 more.
[[fault]]
name = "no_repeat_nor"
build = '''gate=$(awk '$1 == "no_repeat" { print $2 }' build/eco/layout/eco_spares.txt) && sed -i -E "/ $gate /s/^(\s*)\S+/\1NOR3x1_ASAP7_75t_R/" build/eco/netlist/napoli.v'''
command = "make build/eco/equiv-synth/pass THREADS=4 -o build/eco/layout/eco.done -o build/layout/eco.done -o build/synth/napoli.v -o build/eco/sources.stamp"
says = "FAIL  equivalence: a counterexample"
release = true
needs = ["build/eco/netlist/napoli.v", "build/eco/layout/eco_spares.txt", "build/eco/synth/napoli.v", "build/eco/synth/stages/*", "build/layout/napoli_final.v"]
