# synthesis: gatesyn, by the script beside this file
SYNTH = gatesyn tools/synth.tcl

# layout: laypnr takes the flow's OpenROAD scripts, with its own settings from tools/router.tcl
PNR = ROUTER_SETUP=tools/router.tcl laypnr -exit

# equivalence: eqcheck, through a job that tools/equivalence.py writes
EQUIV = python3 tools/equivalence.py

# simulation and timing, for the bench's and sign-off's own targets
SIM = poppy sim
STA = sta

# tool files whose content the stage stamps follow
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk
PNR_SCRIPTS = tools/router.tcl tools/tools.mk
