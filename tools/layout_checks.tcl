# Each stage ends on the tool's own checks of what it has built. Slack and
# electrical limits are judged once the clock tree is in, so no stage up to
# placement names them.
switch -- $::env(LAYOUT_STAGE) {
  floorplan {
    check_run {clocked timed}
  }
  pdn {
    check_run {clocked timed power_grid}
  }
  place {
    check_run {clocked timed placement power_grid}
  }
}
