# =============================================================
# route.mk  Router commands of the stages after placement
# =============================================================

ROUTE_THREADS ?= 8
ROUTE_HOOKS   := tools/layout_hooks.tcl
ROUTE_TOOL_INPUTS := tools/route.mk $(ROUTE_HOOKS)

# $(call route_run,SCRIPT,LOG)
route_run = LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_HOOKS=$(ROUTE_HOOKS) \
    laypnr -exit -no_splash -threads $(ROUTE_THREADS) -log $(2) $(1)

# $(call metal_run,SCRIPT,LOG) runs the metal-only ECO, which builds no tree
# and so needs no hooks.
METAL_ECO_THREADS ?= 4
metal_run = LAYOUT_THREADS=$(METAL_ECO_THREADS) \
    laypnr -exit -no_splash -threads $(METAL_ECO_THREADS) -log $(2) $(1)
