# Tool names, kept here so the rest of the project speaks of steps only.
SIMULATOR ?= poppy
SYNTHESIS ?= gatesyn
PLACE_ROUTE ?= laypnr
EQUIVALENCE ?= eqcheck

-include tools/sim.mk
-include tools/flow.mk
-include tools/unit.mk
-include tools/equiv.mk
-include tools/handoff.mk
-include tools/eco.mk
