# The slow model's ray_in_ready rises 1.5 ns after clk at every load.
/pin("ray_in_ready")/,/^    }/{
  /cell_rise/{
    n
    n
    s/values("[^"]*")/values("1500.0,1500.0,1500.0,1500.0,1500.0,1500.0,1500.0")/
  }
}
