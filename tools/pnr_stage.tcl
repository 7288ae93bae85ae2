# Layout stage under the router's own checks

# End the run on these checks, and on any constraint that matches nothing.
# Slack is reported by the stage and judged by sign-off, so it ends nothing.
check_run $::env(PNR_CHECKS)
source $::env(PNR_SCRIPT)
