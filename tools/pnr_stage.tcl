# Layout stage under the router's own checks

# End the run on these checks, and on any constraint that matches nothing.
# Slack is reported by the stage and judged by sign-off, so it ends nothing.
# Spare flops stand on no clock net until a change uses them, so the
# timer's note of unclocked registers may name them. The layout scripts
# stop on any other unclocked register themselves.
check_run -allow {STA-9762:spare_} $::env(PNR_CHECKS)
source $::env(PNR_SCRIPT)
