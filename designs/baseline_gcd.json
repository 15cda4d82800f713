{
  "top": "gcd",
  "files": [
    "$FLOW_HOME/designs/src/gcd/gcd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.31,
      "target_ns": 0.31
    }
  ]
}
