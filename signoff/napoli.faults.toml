# GATE-LEVEL BENCH
# The bench passes on the patched RTL. Synthesis of it gives a netlist whose list valid can power up high, and the
# gate-level runs from random starts and from all ones see it high during reset. Every run of the synthesised
# netlist fails (12 items), the reset test among them, which is named here in full. Only at a release, because the
# gate-level runs take about 13 minutes on one core, in the faulty copy and again in a clean one.
[[fault]]
patch = "tests/cases/list_valid_reset_removed.patch"
build = "make synth THREADS=1"
fails = "gatesim:synth/test=resets,seed=1,verilator+quiet"
release = true

# RESET
[[fault]]
name = "reset_rtl"
patch = "tests/cases/list_valid_reset_removed.patch"
command = "make build/checks/reset_rtl.pass THREADS=1"
says = "RESET CHECK FAIL"

# The list valid flop of the final netlist loads its own inverted output, so reset never reaches it. The copies that
# faults run in lack the flow's larger databases, so make gets -o on the layout step that a check reads, or it would
# rebuild the layout. A damaged file is newer than what was made from it, so that is made again.
[[fault]]
name = "reset_netlist"
build = '''perl -0pi -e 's/(u_list_output\.lst_inter_valid\S* +\([^;]*?\.QN\(([^)]*)\)[^;]*?\.D\()[^)]*/$1$2/' build/layout/napoli_final.v'''
command = "make build/checks/reset_netlist.pass RESET_NETLIST=build/layout/napoli_final.v THREADS=1 -o build/layout/eco.done"
says = "RESET CHECK FAIL"
needs = ["build/layout/napoli_final.v"]

# SCAN
[[fault]]
name = "scan_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/layout/napoli_final.v --out build/layout/chains.txt --cut 3 --cut-out build/layout/cut.v && mv build/layout/cut.v build/layout/napoli_final.v"
command = "make build/checks/scan_shift.pass SCAN_NETLIST=build/layout/napoli_final.v THREADS=1 -o build/layout/eco.done"
says = "FAIL  chain 3 breaks"
needs = ["build/layout/napoli_final.v"]

# The chains are traced before the cut and the list is then made newer than the netlist, so that the shift itself
# must find the break
[[fault]]
name = "scan_shift_cut"
build = "make build/checks/scan_chains.txt SCAN_NETLIST=build/layout/napoli_final.v -o build/layout/eco.done && python3 scripts/scan_chains.py --netlist build/layout/napoli_final.v --out build/layout/chains.txt --cut 3 --cut-out build/layout/cut.v && mv build/layout/cut.v build/layout/napoli_final.v && touch build/checks/scan_chains.txt"
command = "make build/checks/scan_shift.pass SCAN_NETLIST=build/layout/napoli_final.v THREADS=1 -o build/layout/eco.done"
says = "SCAN SHIFT FAIL"
needs = ["build/layout/napoli_final.v"]

# FLOORPLAN
# make names the flow's databases by their full paths, so -o takes them from $PWD
[[fault]]
name = "mirrored_macro"
build = '''make build/place/napoli.def NUM_CORES=1 -o $PWD/build/flow/results/asap7/napoli/base/3_place.odb && sed -i -E '/^ *- u_mv_bank\.g_macro\\\[0\\\]\.u_sram\.u_macro /{s/ N ;$/ FN ;/;t;s/ FN ;$/ N ;/}' build/place/napoli.def'''
command = "make check-floorplan NUM_CORES=1 -o $PWD/build/flow/results/asap7/napoli/base/2_floorplan.odb -o $PWD/build/flow/results/asap7/napoli/base/3_place.odb"
says = "FAIL  pins face logic"
needs = ["build/flow/results/asap7/napoli/base/2_floorplan.odb", "build/flow/results/asap7/napoli/base/3_place.odb"]

[[fault]]
name = "top_layer_m8"
build = '''sed -i -E 's/^(export +MAX_ROUTING_LAYER *= *).*/\1M8/' flow/config.mk'''
command = "make check-floorplan NUM_CORES=1 -o $PWD/build/flow/results/asap7/napoli/base/2_floorplan.odb -o $PWD/build/flow/results/asap7/napoli/base/3_place.odb"
says = "FAIL  routing layers"
needs = ["build/flow/results/asap7/napoli/base/2_floorplan.odb", "build/flow/results/asap7/napoli/base/3_place.odb"]

# LAYOUT SHARES
[[fault]]
name = "slvt_everywhere"
build = "sed -i '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' build/layout/napoli_final.def"
command = "make check-vt LAYOUT_DEF=build/layout/napoli_final.def -o build/layout/eco.done"
says = "FAIL  SLVT share"

# The rows above the middle of the die are dropped, so the same cells stand in half the core
[[fault]]
name = "crowded_core"
build = "awk '/^DIEAREA/ { top = $8 } /^ROW / && $5 > top / 2 { next } 1' build/layout/napoli_final.def > build/layout/crowded.def && mv build/layout/crowded.def build/layout/napoli_final.def"
command = "make check-util LAYOUT_DEF=build/layout/napoli_final.def -o build/layout/eco.done"
says = "FAIL  utilisation"

# CLOCK TREE
# Bounds that no routed tree meets. An earlier result does not depend on the Makefile, so it is removed.
# A pending row covers only the late figure it states, with the skew within its bound, so the 1 ps skew bound is
# caught as a miss that no row lists.
[[fault]]
name = "clock_bounds"
build = '''sed -i -E 's/^(CLOCK_INSERTION_LIMIT =).*/\1 50/; s/^(CLOCK_SKEW_LIMIT =).*/\1 1/' Makefile && rm -f build/layout/clock_tree.txt'''
command = "make check-clock NUM_CORES=1 -o build/layout/eco.done"
says = "FAIL  clock_tree:"
needs = ["build/flow/results/asap7/napoli/base/6_final.odb", "build/flow/results/asap7/napoli/base/6_final.spef"]

# HAND-OFF VIEWS
[[fault]]
name = "sdc_missing_port"
build = "echo 'set_load 10 [get_ports lst_parity]' >> constraints/func.sdc"
command = "make build/views/revision_a/sdc_func_slow.pass NUM_CORES=1 -o build/layout/eco.done"
says = "FAIL  SDC napoli_func_slow.sdc"
needs = ["build/flow/results/asap7/napoli/base/6_final.odb", "build/flow/results/asap7/napoli/base/6_final.spef", "build/layout/napoli_final.v"]
