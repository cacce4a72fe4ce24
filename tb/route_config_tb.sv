// ============================================================================
// route_config_tb.sv
// Route constants of every configuration against their definitions
// ============================================================================

module route_config_tb
  import rtr_pkg::*;
;
  logic       clk_core = 1'b0;
  logic [3:0] cfg_x, cfg_y, cfg_nx_m1, cfg_ny_m1, cfg_twist, cfg_dlx, cfg_dly;
  logic [3:0] x, y, nx_m1, ny_m1, row_plus, row_minus, dateline;
  int         errors = 0;
  int         cases = 0;

  rtr_route_config u_config (.*);

  // One configuration, registered at the next edge and compared
  task automatic check(int nx, int ny, int column, int row, int twist, int dlx, int dly);
    logic [3:0] expected;

    cfg_x     = 4'(column);
    cfg_y     = 4'(row);
    cfg_nx_m1 = 4'(nx - 1);
    cfg_ny_m1 = 4'(ny - 1);
    cfg_twist = 4'(twist);
    cfg_dlx   = 4'(dlx);
    cfg_dly   = 4'(dly);
    #1 clk_core = 1'b1;
    #1 clk_core = 1'b0;
    cases++;

    expected[P_XP] = (column == dlx);
    expected[P_XM] = (column == (dlx + 1) % nx);
    expected[P_YP] = (row == dly);
    expected[P_YM] = (row == (dly + 1) % ny);
    if (row_plus !== 4'((row + twist) % ny) || row_minus !== 4'((row - twist + ny) % ny) || dateline !== expected) begin
      if (errors < 10) begin
        $display("route_config: nx %0d ny %0d x %0d y %0d twist %0d dlx %0d dly %0d gave rows %0d %0d dateline %b",
                 nx, ny, column, row, twist, dlx, dly, row_plus, row_minus, dateline);
      end
      errors++;
    end
  endtask

  // Every row, twist and dateline row of each height, and every column and
  // dateline column of each width
  initial begin
    for (int ny = 1; ny <= 16; ny++) begin
      for (int row = 0; row < ny; row++) begin
        for (int twist = 0; twist < ny; twist++) begin
          for (int dly = 0; dly < ny; dly++) begin
            check(1, ny, 0, row, twist, 0, dly);
          end
        end
      end
    end
    for (int nx = 1; nx <= 16; nx++) begin
      for (int column = 0; column < nx; column++) begin
        for (int dlx = 0; dlx < nx; dlx++) begin
          check(nx, 1, column, 0, 0, dlx, 0);
        end
      end
    end
    if (errors == 0 && cases > 0) begin
      $display("ROUTE CONFIG PASS: %0d configurations", cases);
    end else begin
      $display("ROUTE CONFIG FAIL: %0d of %0d configurations", errors, cases);
    end
    $finish;
  end

endmodule
