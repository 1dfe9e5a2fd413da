module fde_sequencer
  import fde_pkg::*;
  import fde_control_pkg::*;
  import fde_program_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic window_done,
  input  logic window_bank,
  input  logic config_valid,
  input  logic [LENGTH_W-1:0] active_length,
  input  logic [1:0] measured_filter,

  output logic ready,
  output logic apply,
  output logic symbols_begin,
  output logic busy,
  output control_t control,
  output logic [1:0] load_k0
);

  localparam logic [3:0] NO_CHUNK = 4'd8;
  localparam int RESET_WORDS = 64;

  // reset filter writes
  logic [6:0] reset_count;
  logic reset_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
      reset_done <= 1'b0;
    end else if (!reset_done) begin
      reset_count <= reset_count + 7'd1;
      reset_done <= reset_count == 7'(RESET_WORDS);
    end
  end

  assign ready = reset_done && config_valid;

  // slot start
  // A slot starts exactly PERIOD after the previous one, or once that one has ended, because
  // the program was checked for those two cases only. A slot without a window starts its count
  // at EMPTY_START no earlier than PERIOD + EMPTY_START after the previous one, so that its jobs
  // are never nearer to the previous chunk's than in the checked program.
  logic [8:0] count;
  logic pending;
  logic pending_bank;
  logic window_now;
  logic bank_now;
  logic start;
  logic start_window;

  assign window_now = pending || window_done;
  assign bank_now = pending ? pending_bank : window_bank;

  logic [3:0] next_chunk;
  logic empty_due;

  assign empty_due = next_chunk >= 4'd1 && next_chunk <= 4'd6;
  assign start_window = reset_done && window_now && (int'(count) == PERIOD - 1 || int'(count) >= SLOT_LENGTH - 1);
  assign start = start_window || (reset_done && !window_now && int'(count) >= EMPTY_AFTER - 1 && empty_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '1;
      pending <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      if (start_window) begin
        count <= '0;
      end else if (start) begin
        count <= 9'(EMPTY_START);
      end else if (count != '1) begin
        count <= count + 9'd1;
      end
      if (start_window) begin
        pending <= 1'b0;
      end else if (window_done) begin
        pending <= 1'b1;
        pending_bank <= window_bank;
      end
    end
  end

  // busy window
  assign busy = start || int'(count) < SLOT_LENGTH + 8;

  // window and adaptation cadence
  logic [2:0] window_phase;
  logic slot_window;
  logic slot_bank;
  logic slot_adapting;
  logic [3:0] slot_chunk;
  logic [LENGTH_W-1:0] length_in_force;
  logic [1:0] energy_filter;
  logic [3:0] chunk_now;

  // windows are accepted only once a configuration has arrived, so every period adapts
  always_comb begin
    chunk_now = NO_CHUNK;
    if (start_window && window_phase == 3'd0) begin
      chunk_now = 4'd0;
    end else if (empty_due) begin
      chunk_now = next_chunk;
    end else if (start_window && next_chunk == 4'd7 && window_phase == 3'd7) begin
      chunk_now = 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_phase <= '0;
      slot_window <= 1'b0;
      slot_chunk <= NO_CHUNK;
      next_chunk <= NO_CHUNK;
      apply <= 1'b0;
      length_in_force <= LENGTH_W'(32);
      energy_filter <= '0;
    end else begin
      apply <= 1'b0;
      if (start) begin
        slot_window <= start_window;
        slot_chunk <= chunk_now;
        if (start_window) begin
          window_phase <= window_phase + 3'd1;
        end
        if (start_window && window_phase == 3'd0) begin
          next_chunk <= 4'd1;
          apply <= 1'b1;
          length_in_force <= active_length;
          energy_filter <= measured_filter;
        end else if (chunk_now != NO_CHUNK) begin
          next_chunk <= chunk_now == 4'd7 ? NO_CHUNK : chunk_now + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_bank <= bank_now;
      slot_adapting <= window_phase == 3'd0;
    end
  end

  // adaptation jobs
  logic [6:0] pointer;
  job_t entry;
  logic fire_job;

  assign entry = job(int'(pointer));
  assign fire_job = slot_chunk != NO_CHUNK && int'(pointer) < JOBS && {1'b0, entry.chunk} == slot_chunk
                    && entry.offset == count && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (start) begin
      pointer <= 7'(chunk_first(chunk_now == NO_CHUNK ? 8 : int'(chunk_now)));
    end else if (fire_job) begin
      pointer <= pointer + 7'd1;
    end
  end

  // filtering operations
  int inverse;
  logic fire_first;
  logic fire_forward_bin;
  logic fire_inverse;

  always_comb begin
    inverse = int'(count) - OFFSET_INVERSE_SUB;
    fire_first = slot_window && !start && int'(count) == OFFSET_FIRST_PASS;
    fire_forward_bin = slot_window && !start && int'(count) == OFFSET_FORWARD_BIN;
    fire_inverse = slot_window && !start && inverse >= 0 && inverse % 8 == 0 && inverse / 8 < 4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_begin <= 1'b0;
    end else begin
      symbols_begin <= fire_inverse && inverse == 0;
    end
  end

  // job engines
  logic transform_fire;
  transform_t transform_kind;
  logic [1:0] transform_k0;
  logic transform_pol;
  logic transform_odd;

  always_comb begin
    transform_fire = 1'b0;
    transform_kind = TRANSFORM_INVERSE;
    transform_k0 = '0;
    transform_pol = 1'b0;
    transform_odd = 1'b0;
    if (fire_inverse) begin
      transform_fire = 1'b1;
      transform_kind = TRANSFORM_INVERSE;
      transform_pol = 1'(inverse / 16);
      transform_k0 = 2'((inverse / 8) % 2);
      transform_odd = transform_k0[0];
    end else if (fire_job && entry.kind == JOB_ERROR_SUB) begin
      transform_fire = 1'b1;
      transform_kind = TRANSFORM_ERROR;
      transform_pol = entry.index[1];
      transform_k0 = {1'b0, entry.index[0]};
      transform_odd = entry.index[0];
    end
  end

  control_t first_control;
  control_t transform_control;
  control_t bin_control;
  control_t error_control;
  control_t gradient_control;
  control_t constraint_control;
  control_t drain_control;
  control_t energy_pass_control;
  control_t round_control;
  control_t reset_control;

  fde_job_first u_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_first),
    .bank    (slot_bank),
    .region  (slot_adapting ? REGION_ADAPTING : REGION_WINDOW),
    .control (first_control)
  );

  fde_job_transform u_transform (
    .clk      (clk),
    .rst_n    (rst_n),
    .fire     (transform_fire),
    .kind     (transform_kind),
    .k0       (transform_k0),
    .pol      (transform_pol),
    .odd      (transform_odd),
    .control  (transform_control)
  );

  fde_job_forward_bin u_forward_bin (
    .clk      (clk),
    .rst_n    (rst_n),
    .fire     (fire_forward_bin),
    .adapting (slot_adapting),
    .control  (bin_control)
  );

  fde_job_error u_error (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && entry.kind == JOB_ERROR),
    .pol     (entry.index[0]),
    .control (error_control)
  );

  fde_job_gradient u_gradient (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && entry.kind == JOB_GRADIENT),
    .filter  (entry.filter),
    .group   (entry.index),
    .control (gradient_control)
  );

  fde_job_constraint u_constraint (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && entry.kind == JOB_CONSTRAINT),
    .filter  (entry.filter),
    .k0      (entry.index[1:0]),
    .length  (length_in_force),
    .control (constraint_control)
  );

  fde_job_drain u_drain (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && (entry.kind == JOB_STEP || entry.kind == JOB_ENERGY)),
    .energy  (entry.kind == JOB_ENERGY),
    .filter  (entry.kind == JOB_ENERGY ? energy_filter : entry.filter),
    .k0      (entry.index[1:0]),
    .control (drain_control),
    .load_k0 (load_k0)
  );

  fde_job_energy_pass u_energy_pass (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && entry.kind == JOB_ENERGY_PASS),
    .group   (entry.index),
    .filter  (energy_filter),
    .control (energy_pass_control)
  );

  fde_job_round u_round (
    .clk     (clk),
    .rst_n   (rst_n),
    .fire    (fire_job && entry.kind == JOB_ROUND),
    .group   (entry.index),
    .control (round_control)
  );

  // reset filter words
  always_comb begin
    reset_control = '0;
    if (!reset_done && int'(reset_count) < RESET_WORDS) begin
      reset_control.coef_load = 1'b1;
      reset_control.coef_kind = COEF_RESET;
      reset_control.coef_filter = reset_count[1:0];
      reset_control.coef_active = reset_count[5];
    end
    if (!reset_done && reset_count != 7'd0) begin
      reset_control.coef_enable = 1'b1;
      reset_control.coef_write = 1'b1;
      reset_control.coef_address = 6'(reset_count - 7'd1);
    end
  end

  // engines never drive a field in the same cycle, so their controls merge by OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= first_control | transform_control | bin_control | error_control | gradient_control
                 | constraint_control | drain_control | energy_pass_control | round_control | reset_control;
    end
  end

endmodule
