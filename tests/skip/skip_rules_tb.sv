// Exhaustive sweep of the model's ratio over headroom and excursion for the knee and re-check skip rules.
module skip_rules_tb;

  import mg_model_pkg::*;

  localparam int EXCURSION_MAX = 2048;
  localparam int HEADROOM_MAX = 2047;
  localparam int HEADROOMS = HEADROOM_MAX + 1;

  // POINTS EACH RULE MUST REACH
  // Closed forms, so that a sweep cut short or a boundary moved by one is
  // caught by its count as well as by its values.
  localparam int MONOTONE_POINTS = (EXCURSION_MAX + 1) * HEADROOM_MAX;
  localparam int UNITY_POINTS = HEADROOMS * (HEADROOMS + 1) / 2;
  localparam int ZERO_EXCURSION_POINTS = HEADROOMS;
  localparam int SATURATION_POINTS = (HEADROOMS / 2) * (HEADROOMS / 2 + 1);
  localparam int PLANTED_POINTS = HEADROOMS + (HEADROOMS / 2) * (HEADROOMS / 2);

  // The planted rule moves the saturation bound down by one (h >= 2a - 1),
  // which the model must be seen to break.
  bit planted;

  int monotone_points = 0;
  int monotone_violations = 0;
  int unity_points = 0;
  int unity_violations = 0;
  int zero_points = 0;
  int saturation_points = 0;
  int saturation_violations = 0;
  bit failed = 1'b0;

  function automatic int saturation_bound(input int excursion);
    return planted ? 2 * excursion - 1 : 2 * excursion;
  endfunction

  function automatic void summary(input string rule, input int points, input int expected, input int violations);
    bit bad;
    bad = violations != 0 || points != expected;
    $display("RULE %s points %0d expected %0d violations %0d %s", rule, points, expected, violations,
             bad ? "FAIL" : "PASS");
    if (bad) failed = 1'b1;
  endfunction

  initial begin
    int previous;
    int scale;
    planted = $test$plusargs("planted_rule");
    if (planted) $display("planted rule: s == 8191 for h >= 2a - 1");

    // SWEEP
    for (int a = 0; a <= EXCURSION_MAX; a++) begin
      for (int h = 0; h <= HEADROOM_MAX; h++) begin
        scale = ratio(h, a);

        if (h > 0) begin
          monotone_points++;
          if (scale < previous) begin
            if (monotone_violations == 0)
              $display("COUNTEREXAMPLE monotone a=%0d h=%0d s=%0d after s=%0d at h=%0d", a, h, scale, previous, h - 1);
            monotone_violations++;
          end
        end
        previous = scale;

        if (h >= a) begin
          unity_points++;
          if (a == 0) zero_points++;
          if (scale < UNITY) begin
            if (unity_violations == 0) $display("COUNTEREXAMPLE unity a=%0d h=%0d s=%0d", a, h, scale);
            unity_violations++;
          end
        end

        if (h >= saturation_bound(a)) begin
          saturation_points++;
          if (scale != SCALE_MAX) begin
            if (saturation_violations == 0) $display("COUNTEREXAMPLE saturation a=%0d h=%0d s=%0d", a, h, scale);
            saturation_violations++;
          end
        end
      end
    end

    // SUMMARY
    summary("monotone", monotone_points, MONOTONE_POINTS, monotone_violations);
    summary("unity", unity_points, UNITY_POINTS, unity_violations);
    summary("zero", zero_points, ZERO_EXCURSION_POINTS, 0);
    summary("saturation", saturation_points, planted ? PLANTED_POINTS : SATURATION_POINTS, saturation_violations);
    if (failed) begin
      $display("SKIP RULES FAIL");
      $error("a skip rule does not hold on the model");
    end else begin
      $display("SKIP RULES PASS");
    end
    $finish;
  end

endmodule
