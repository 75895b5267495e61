# =============================================================================
# equivalence.mk : eqcheck command behind the equivalence targets
# =============================================================================

# Arguments: level, netlist, synthesis stages, working folder, threads,
# clocks, scan outputs, black boxes.
PROVE_EQUAL = tools/equivalence.sh $(1) $(2) $(3) $(4) $(THREADS) "$(5)" "$(6)" $(7)
