  // Invariant of the FIFO pair, for the mutant that loads the last entry whenever the write pointer stands on it
  // The pair differs only in that entry, and only while it holds no byte. The pointers follow the count.
  logic [4:0] last_place;

  assign last_place = 5'd31 - u_a.read_pointer;

  always @* begin
    assert(u_a.g_entry[31].stored == u_b.g_entry[31].stored || {1'b0, last_place} >= u_a.count);
    assert(u_a.write_pointer - u_a.read_pointer == u_a.count[4:0]);
  end
