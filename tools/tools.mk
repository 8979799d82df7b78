# synthesis: gatesyn, by the script beside this file; SYNTH_GOAL, where the Makefile sets it, is its -goal
SYNTH = gatesyn tools/synth.tcl

# the metal-only ECO's difference synthesized onto the spare cells' functions: gatesyn, by the script beside this file
PATCH_SYNTH = gatesyn tools/patch_synth.tcl
PATCH_SYNTH_SCRIPTS = tools/patch_synth.tcl tools/tools.mk

# layout: laypnr takes the flow's OpenROAD scripts, with its own settings from tools/router.tcl
PNR = ROUTER_SETUP=tools/router.tcl laypnr -exit

# equivalence: eqcheck, through a job that tools/equivalence.py writes
EQUIV = python3 tools/equivalence.py

# simulation and timing, for the bench's and sign-off's own targets
SIM = poppy sim
SIM_TOP = --top
STA = sta

# the bench outside sign-off, at the time unit that sign-off gives it; without it the bench's clock ran at 2 ns
BENCH_SIM = poppy sim --timescale 1ns/1ps

# tool files whose content the stage stamps follow
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk
PNR_SCRIPTS = tools/router.tcl tools/tools.mk
