// Checks each arithmetic lane against vectors from the model, one vector a cycle.
module tb_cas_engine_lanes;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = !clk;

  // VECTORS
  string directory;

  logic [23:0] multiplier_a [$];
  logic [23:0] multiplier_b [$];
  logic [15:0] multiplier_c [$];
  logic [15:0] multiplier_control [$];
  logic [23:0] multiplier_expected [$];
  logic [23:0] adder_a [$];
  logic [23:0] adder_b [$];
  logic [15:0] adder_control [$];
  logic [23:0] adder_expected [$];
  logic [23:0] reciprocal_a [$];
  logic [23:0] reciprocal_expected [$];
  logic [15:0] alu_operands [$][5];
  logic [15:0] alu_control [$];
  logic [15:0] alu_expected [$];

  task automatic read_vectors();
    int file;
    int fields;
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] d;
    logic [23:0] e;
    logic [15:0] operands [5];

    file = $fopen({directory, "/multiplier.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", a, b, c, d, e);
      if (fields == 5) begin
        multiplier_a.push_back(a);
        multiplier_b.push_back(b);
        multiplier_c.push_back(c[15:0]);
        multiplier_control.push_back(d[15:0]);
        multiplier_expected.push_back(e);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/adder.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", a, b, c, d);
      if (fields == 4) begin
        adder_a.push_back(a);
        adder_b.push_back(b);
        adder_control.push_back(c[15:0]);
        adder_expected.push_back(d);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/reciprocal.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", a, b);
      if (fields == 2) begin
        reciprocal_a.push_back(a);
        reciprocal_expected.push_back(b);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/alu.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n",
                       operands[0], operands[1], operands[2], operands[3], operands[4], c, d);
      if (fields == 7) begin
        alu_operands.push_back(operands);
        alu_control.push_back(c[15:0]);
        alu_expected.push_back(d[15:0]);
      end
    end
    $fclose(file);
  endtask

  // LANES
  logic [23:0] multiplier_in_a = '0;
  logic [23:0] multiplier_in_b = '0;
  logic        multiplier_in_load = 1'b0;
  logic [15:0] multiplier_in_c = '0;
  logic [15:0] multiplier_in_control = '0;
  logic [23:0] multiplier_result;
  logic [23:0] adder_in_a = '0;
  logic [23:0] adder_in_b = '0;
  logic [15:0] adder_in_control = '0;
  logic [23:0] adder_result;
  logic [23:0] reciprocal_in_a = '0;
  logic [23:0] reciprocal_result;
  logic [15:0] alu_in [5] = '{default: '0};
  logic [15:0] alu_in_control = '0;
  logic [15:0] alu_result;

  cas_float_multiplier u_multiplier (
    .clk         (clk),
    .operand_a   (multiplier_in_a),
    .operand_b   (multiplier_in_b),
    .load_b      (multiplier_in_load),
    .operand_c   (multiplier_in_c),
    .control     (multiplier_in_control),
    .error_value (16'd0),
    .result      (multiplier_result)
  );

  cas_float_adder u_adder (
    .clk       (clk),
    .operand_a (adder_in_a),
    .operand_b (adder_in_b),
    .control   (adder_in_control),
    .result    (adder_result)
  );

  cas_reciprocal u_reciprocal (
    .clk       (clk),
    .operand_a (reciprocal_in_a),
    .result    (reciprocal_result)
  );

  cas_fixed_alu u_alu (
    .clk     (clk),
    .operand (alu_in),
    .control (alu_in_control),
    .result  (alu_result)
  );

  // RUN
  // A vector driven before clock edge i is visible at the output after edge i + latency - 1.
  int checked [4] = '{default: 0};

  task automatic check(input string lane, input int index, input logic [23:0] got, input logic [23:0] expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s vector %0d: got %06h, model %06h", lane, index, got, expected);
      end
    end
  endtask

  initial begin
    int total;
    int hold_index;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/engine/vectors";
    end
    read_vectors();
    total = multiplier_a.size();
    if (adder_a.size() > total) total = adder_a.size();
    if (reciprocal_a.size() > total) total = reciprocal_a.size();
    if (alu_expected.size() > total) total = alu_expected.size();
    if (total == 0) begin
      $display("FAIL no vectors read from %s", directory);
      $finish;
    end

    // HOLD OF OPERAND B
    // A float product with a nonzero result is issued once more after the vectors, then with
    // operand B inverted and not loaded; each result must stay the model's.
    hold_index = -1;
    for (int index = 0; index < multiplier_a.size(); index++) begin
      if (multiplier_control[index] == '0 && multiplier_expected[index] != '0)
        hold_index = index;
    end
    if (hold_index < 0) begin
      $display("FAIL no float product among the multiplier vectors");
      $finish;
    end

    for (int edge_index = 0; edge_index < total + 4; edge_index++) begin
      if (edge_index < multiplier_a.size()) begin
        multiplier_in_a = multiplier_a[edge_index];
        multiplier_in_b = multiplier_b[edge_index];
        multiplier_in_c = multiplier_c[edge_index];
        multiplier_in_control = multiplier_control[edge_index];
        multiplier_in_load = 1'b1;
      end else if (edge_index == multiplier_a.size()) begin
        multiplier_in_a = multiplier_a[hold_index];
        multiplier_in_b = multiplier_b[hold_index];
        multiplier_in_c = multiplier_c[hold_index];
        multiplier_in_control = multiplier_control[hold_index];
        multiplier_in_load = 1'b1;
      end else begin
        multiplier_in_b = ~multiplier_b[hold_index];
        multiplier_in_load = 1'b0;
      end
      if (edge_index < adder_a.size()) begin
        adder_in_a = adder_a[edge_index];
        adder_in_b = adder_b[edge_index];
        adder_in_control = adder_control[edge_index];
      end
      if (edge_index < reciprocal_a.size()) begin
        reciprocal_in_a = reciprocal_a[edge_index];
      end
      if (edge_index < alu_expected.size()) begin
        alu_in = alu_operands[edge_index];
        alu_in_control = alu_control[edge_index];
      end
      @(posedge clk);
      #1;
      if (edge_index >= 1 && edge_index - 1 < multiplier_a.size()) begin
        check("multiplier", edge_index - 1, multiplier_result, multiplier_expected[edge_index - 1]);
        checked[0]++;
      end
      if (edge_index > multiplier_a.size()) begin
        check("multiplier holding operand B", hold_index, multiplier_result, multiplier_expected[hold_index]);
        checked[0]++;
      end
      if (edge_index >= 1 && edge_index - 1 < adder_a.size()) begin
        check("adder", edge_index - 1, adder_result, adder_expected[edge_index - 1]);
        checked[1]++;
      end
      if (edge_index >= 2 && edge_index - 2 < reciprocal_a.size()) begin
        check("reciprocal", edge_index - 2, reciprocal_result, reciprocal_expected[edge_index - 2]);
        checked[2]++;
      end
      if (edge_index >= 1 && edge_index - 1 < alu_expected.size()) begin
        check("alu", edge_index - 1, {8'd0, alu_result}, {8'd0, alu_expected[edge_index - 1]});
        checked[3]++;
      end
    end

    $display("checked %0d multiplier, %0d adder, %0d reciprocal, %0d ALU vectors",
             checked[0], checked[1], checked[2], checked[3]);
    if (errors == 0) begin
      $display("PASS tb_cas_engine_lanes");
    end else begin
      $display("FAIL tb_cas_engine_lanes: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
