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
  cts - route - eco - clock_report {
    # The FF libraries repeat the SS cells by name, and two FF cells carry one arc more than their
    # SS twins, which the fast scene passes by. Repairs that name no scene take the slow one.
    check_run -allow {STA-9719 STA-1122 STA-1556}
    # Once the clocks are propagated the timer lists the unread inputs as unconstrained ends, so
    # the constraints are judged at placement and at sign-off, not here.
    switch -- $::env(LAYOUT_STAGE) {
      cts { check_run {clocked placement power_grid} }
      route - eco {
        # Markers that the router leaves stay in its report and fail sign-off's routing check,
        # but the layout is still saved for the other checks. The router does not take the M5
        # density rules of the technology LEF, which are left to fill and the deck.
        check_run -allow {DRT-9910 DRT-9890}
        check_run {clocked placement power_grid routed}
      }
    }
  }
}
