# Loader tap write proof

.PHONY: mutant-proof-loader mutant-proof-loader-demo

# prove the loader's head_valid survivor equal to the loader at its outputs and the tap memory
mutant-proof-loader:
	tb/formal/loader_tap_write.sh proof

# show the same check failing on a mutant that changes the tap memory
mutant-proof-loader-demo:
	tb/formal/loader_tap_write.sh demo
