# Formal checks of mutants

.PHONY: mutant-proofs mutant-proofs-case mutant-bench-cases mutant-module-differences

# Prove each listed survivor equal to the RTL at every compared output
mutant-proofs:
	formal/run_mutants.sh proof 0

# Show each listed survivor still changing an output of its module in some step
mutant-module-differences:
	formal/run_mutants.sh module-difference 1

# Show each listed bench case still changing a port
mutant-bench-cases:
	formal/run_mutants.sh bench-case 1

# Show that the check fails on each planted mutant
mutant-proofs-case:
	formal/run_mutants.sh planted 1

.PHONY: mutant-91-ports

# Show mutant 91 changing a port of the whole block
mutant-91-ports:
	formal/mutant_port_check.sh
