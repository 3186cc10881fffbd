// Register file model unit test
module macro_model_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic four_state;
  int cycle = 0;
  int errors [2];
  int checks [2];
  int unknown_checks [2];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One checker a model: 32x46 and 64x64
  for (genvar m = 0; m < 2; m++) begin : model
    localparam int WORDS = m == 0 ? 32 : 64;
    localparam int BITS = m == 0 ? 46 : 64;
    localparam int AW = m == 0 ? 5 : 6;

    logic [BITS-1:0] rdata;
    logic [AW-1:0] raddr;
    logic ren;
    logic [BITS-1:0] wdata;
    logic [AW-1:0] waddr;
    logic wen;
    logic [BITS-1:0] wmask;
    logic [BITS-1:0] image [WORDS];
    logic [BITS-1:0] known [WORDS];
    logic [BITS-1:0] want;
    logic [BITS-1:0] want_known;
    logic pending;
    int same_cycle;
    int partial;

    if (m == 0) begin : narrow
      fakeregfile_32x46 u_macro (
        .rdata_out(rdata),
        .raddr_in(raddr),
        .ren_in(ren),
        .rclk(clk),
        .wdata_in(wdata),
        .waddr_in(waddr),
        .wen_in(wen),
        .wmask_in(wmask),
        .wclk(clk)
      );
    end else begin : wide
      fakeregfile_64x64 u_macro (
        .rdata_out(rdata),
        .raddr_in(raddr),
        .ren_in(ren),
        .rclk(clk),
        .wdata_in(wdata),
        .waddr_in(waddr),
        .wen_in(wen),
        .wmask_in(wmask),
        .wclk(clk)
      );
    end

    function automatic logic [BITS-1:0] random_bits();
      return BITS'({$urandom, $urandom});
    endfunction

    // Drive random reads and masked writes; every fourth cycle reads the address it writes
    always @(posedge clk) begin
      logic [AW-1:0] address;
      address = AW'($urandom);
      ren <= cycle > 2 && $urandom_range(1) == 0;
      wen <= cycle > 2 && $urandom_range(2) != 0;
      raddr <= $urandom_range(3) == 0 ? address : AW'($urandom);
      waddr <= address;
      wdata <= random_bits();
      case ($urandom_range(3))
        0: wmask <= '1;
        1: wmask <= '0;
        default: wmask <= random_bits();
      endcase
    end

    // Check the word read in the last cycle, then note this cycle's read and write
    always @(negedge clk) begin
      if (pending) begin
        for (int b = 0; b < BITS; b++) begin
          if (want_known[b]) begin
            checks[m]++;
            if (rdata[b] !== want[b]) begin
              errors[m]++;
              $display("macro_model_tb: ERROR %0dx%0d cycle %0d bit %0d: %b, expected %b", WORDS, BITS, cycle, b,
                       rdata[b], want[b]);
            end
          end else if (four_state) begin
            unknown_checks[m]++;
            if (rdata[b] !== 1'bx) begin
              errors[m]++;
              $display("macro_model_tb: ERROR %0dx%0d cycle %0d bit %0d: %b from a word never written or written in the read cycle, expected x", WORDS, BITS,
                       cycle, b, rdata[b]);
            end
          end
        end
      end

      pending <= ren;
      if (ren) begin
        want <= image[raddr];
        want_known <= (wen && raddr == waddr) ? '0 : known[raddr];
      end
      if (ren && wen && raddr == waddr) begin
        same_cycle++;
      end
      if (wen && wmask != '0 && wmask != '1) begin
        partial++;
      end
      if (wen) begin
        image[waddr] = (image[waddr] & ~wmask) | (wdata & wmask);
        known[waddr] = known[waddr] | wmask;
      end
    end

    initial begin
      pending = 1'b0;
      same_cycle = 0;
      partial = 0;
      for (int a = 0; a < WORDS; a++) begin
        known[a] = '0;
        image[a] = '0;
      end
    end
  end

  initial begin
    logic probe;
    int passed;
    int failed;
    probe = 1'bx;
    four_state = probe === 1'bx;
    errors = '{0, 0};
    checks = '{0, 0};
    unknown_checks = '{0, 0};
    if (!four_state) begin
      $display("macro_model_tb: two-state simulator, the check of unknown start contents is skipped");
    end
    wait (cycle == CYCLES);
    @(negedge clk);
    passed = 0;
    failed = 0;
    $display("macro_model_tb: 32x46: %0d bits checked, %0d unknown bits, %0d masked writes, %0d same-cycle reads, %0d errors",
             checks[0], unknown_checks[0], model[0].partial, model[0].same_cycle, errors[0]);
    $display("macro_model_tb: 64x64: %0d bits checked, %0d unknown bits, %0d masked writes, %0d same-cycle reads, %0d errors",
             checks[1], unknown_checks[1], model[1].partial, model[1].same_cycle, errors[1]);
    for (int m = 0; m < 2; m++) begin
      if (errors[m] == 0 && checks[m] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (four_state) begin
      if (unknown_checks[0] > 0 && unknown_checks[1] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("macro_model_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "macro_model_tb: failed");
    end
    $finish;
  end

endmodule
