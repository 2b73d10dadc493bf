THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# place and route
ROUTER := laypnr
ROUTER_RUN = $(ROUTER) -exit -no_splash -threads $(THREADS)

# the clock tree and routing stages run on more threads, pinned as well
LONG_THREADS := 8
ROUTER_LONG_RUN = $(ROUTER) -exit -no_splash -threads $(LONG_THREADS)

# pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS)

# corner extraction, which the router's extractor can't scale
EXTRACT := openroad
EXTRACT_RUN = $(EXTRACT) -no_splash -no_init -threads 1 -exit
export EXTRACT_RUN

# port budgets with a reference pin, which the router's timer reads apart
# from sign-off's timer on output hold and setup
TIMER := openroad
TIMER_RUN = $(TIMER) -exit -no_splash -threads $(THREADS)

# antenna ratios as sign-off reads them, which the router's check does not
ANTENNA := openroad
ANTENNA_RUN = $(ANTENNA) -exit -no_splash -threads $(THREADS)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = tools/equivalence.sh

# simulation
SIM := poppy

# every command the flow and the checks call
TOOLS_NEEDED := $(SYNTH) $(ROUTER) $(VIEWER) $(EXTRACT) $(TIMER) $(EQUIV) $(SIM) signoff verilator klayout
