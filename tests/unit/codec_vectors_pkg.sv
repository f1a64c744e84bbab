package codec_vectors_pkg;

  typedef struct packed {
    logic [524:0][7:0] bytes;
    logic [7:0][12:0]  odd;
    logic [8:0][12:0]  lambda;
    logic [3:0]        degree;
    logic              loc_fail;
    logic [3:0]        count;
    logic              fail;
    logic [7:0][12:0]  pos;
  } sector_case_t;

  function automatic int read_word(int fd, output logic [31:0] value);
    return $fscanf(fd, "%h", value);
  endfunction

  // NAME_sectors.hex and NAME_expect.hex as written by the reference model
  function automatic int load_cases(string directory, string name, ref sector_case_t cases[$]);
    int sectors_fd;
    int expect_fd;
    logic [31:0] value;
    sector_case_t entry;
    sectors_fd = $fopen({directory, "/", name, "_sectors.hex"}, "r");
    expect_fd = $fopen({directory, "/", name, "_expect.hex"}, "r");
    if (sectors_fd == 0 || expect_fd == 0) begin
      return -1;
    end
    forever begin
      entry = '0;
      if (read_word(sectors_fd, value) != 1) begin
        break;
      end
      entry.bytes[0] = value[7:0];
      for (int b = 1; b < 525; b++) begin
        void'(read_word(sectors_fd, value));
        entry.bytes[b] = value[7:0];
      end
      for (int s = 0; s < 8; s++) begin
        void'(read_word(expect_fd, value));
        entry.odd[s] = value[12:0];
      end
      for (int k = 0; k < 9; k++) begin
        void'(read_word(expect_fd, value));
        entry.lambda[k] = value[12:0];
      end
      void'(read_word(expect_fd, value));
      entry.degree = value[3:0];
      void'(read_word(expect_fd, value));
      entry.loc_fail = value[0];
      void'(read_word(expect_fd, value));
      entry.count = value[3:0];
      void'(read_word(expect_fd, value));
      entry.fail = value[0];
      for (int s = 0; s < 8; s++) begin
        void'(read_word(expect_fd, value));
        entry.pos[s] = value[12:0];
      end
      cases.push_back(entry);
    end
    $fclose(sectors_fd);
    $fclose(expect_fd);
    return cases.size();
  endfunction

endpackage
