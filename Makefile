# Evaporite-SCC build

include flow/flow.mk
