# Place and route tool

# Every run on four threads, so that runs repeat exactly
LAYOUT_THREADS := 4
LAYOUT_TOOL ?= laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit
