# Tools of the hand-off views
# Included by mk/handoff.mk, after tools/tools.mk, whose PNR and THREADS it uses.

# The router writes the views (flow/handoff.tcl, one session a step), and an STA session that loads
# nothing of the sign-off command reads back each written SDC (scripts/check_handoff_sdc.tcl).
HANDOFF_ROUTER = $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit
HANDOFF_STA    = sta -threads $(THREADS) -no_splash -exit
HANDOFF_TOOLS  = HANDOFF_ROUTER='$(HANDOFF_ROUTER)' HANDOFF_STA='$(HANDOFF_STA)'
