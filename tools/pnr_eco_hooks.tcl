# Router hooks of the ECO stage on the routed top

# Let the ECO time its repairs on global-route estimates. The start design
# is routed in detail, but the new nets have global routes only until the
# ECO's own detailed route, and the final report is extracted.
check_run -allow {STA-9774}
