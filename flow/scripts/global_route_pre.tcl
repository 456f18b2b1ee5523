# The repair after global routing keeps the setup margin of the tree stage.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
