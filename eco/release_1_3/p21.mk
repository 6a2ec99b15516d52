# Release 1.2's final layout against release 1.1's RTL
# Included by the Makefile after eco/eco.mk. Release 1.1's sources are taken
# from git into a copy under $(R11_SRC) and synthesized there.

R11_COMMIT := cad2148
R11_BUILD := build/cbfb_chip_r11
R11_SRC := $(R11_BUILD)/src
R11_SYNTH := $(R11_SRC)/build/cbfb_chip/synth.v
R11_CONFIG := signoff/cbfb_chip_r11_equiv.toml
R11_SIGNOFF := build/signoff/cbfb_chip-r11-equiv

.PHONY: r11-src r11-synth r11-equiv r11-rtl

# Release 1.1's copy
# The bench and its cases come along so that the copy's design file holds
# for every check, not only the equivalence.
$(R11_SRC)/extracted:
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	git archive $(R11_COMMIT) rtl constraints tools/synth.tcl tb tests/cases | tar -x -C $(R11_SRC)
	touch $@

r11-src: $(R11_SRC)/extracted

# Synthesis of release 1.1's RTL, in the copy
$(R11_SYNTH): $(R11_SRC)/extracted
	cd $(R11_SRC) && $(SYNTH_RUN) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

r11-synth: $(R11_SYNTH)

# The equivalence check alone, on release 1.2's final layout. The clock gates
# that release 1.2 added are proved as enables of their banks.
r11-equiv: $(R11_SYNTH) $(BUILD)/eco.def $(BUILD)/eco.gds
	signoff run $(R11_CONFIG) -j $(THREADS) --only equiv --out $(R11_SIGNOFF)

# The same layout against release 1.1's RTL itself
r11-rtl: $(R11_SYNTH) $(BUILD)/eco.def $(BUILD)/eco.gds
	signoff run $(R11_CONFIG) -j $(THREADS) --only rtl --out $(R11_SIGNOFF)-rtl
