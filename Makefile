# Hortensia-IBT build

.DEFAULT_GOAL := place

include tools/flow.mk
