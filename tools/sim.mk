# Simulator options of the scan and four-state checks

# Four-state run from X, with the cell models' timing left out:
# $(call simulate,top,sources,plusargs,log)
simulate = $(SIMULATE) -nospecify --top $(1) $(2) $(3) > $(4) 2>&1
