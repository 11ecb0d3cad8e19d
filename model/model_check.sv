// Model self-check program: sine tables and frames of a recorded stream

module model_check;
  import lsr_model_pkg::*;

  bit [35:0] stream[262144];
  string stream_file;
  int samples;
  int frames_wanted;
  registers_t regs;
  lsr_model model;
  lsr_frame frame;
  longint checksum;
  int valid_count;
  bit [31:0] word;
  int config_file;
  int address;
  bit [31:0] value;

  initial begin
    // print every table for the comparison with the formula
    for (int entries = 32; entries <= 128; entries++) begin
      model = new(reset_registers(), entries);
      for (int i = 0; i <= entries; i++) begin
        $display("table %0d %0d %0d", entries, i, model.table_values[i]);
      end
    end

    // replay a stream with register writes given as address/value pairs
    if ($value$plusargs("stream=%s", stream_file)) begin
      void'($value$plusargs("samples=%d", samples));
      $readmemh(stream_file, stream);
      regs = reset_registers();
      config_file = $fopen({stream_file, ".regs"}, "r");
      while ($fscanf(config_file, "%h %h", address, value) == 2) begin
        write_register(regs, 7'(address), value);
      end
      $fclose(config_file);
      model = new(regs);
      for (int n = 0; n < samples; n++) begin
        frame = model.push(stream[n][35:24], stream[n][23:12], stream[n][11:0]);
        if (frame != null) begin
          checksum = 0;
          valid_count = 0;
          for (int k = 0; k < PIXELS; k++) begin
            checksum = (checksum * 31 + longint'(frame.pixels[k]) + (frame.valid[k] ? 7 : 0)) % 1000000007;
            valid_count += int'(frame.valid[k]);
          end
          $display("frame %0d samples %0d energy %0d checksum %0d valid %0d applied %0d %0d offsets %0d %0d",
                   frame.index, frame.samples, frame.energy, checksum, valid_count,
                   $signed(frame.applied_x), $signed(frame.applied_y),
                   $signed(model.regs.offset[0]), $signed(model.regs.offset[1]));
        end
      end
    end
    $finish;
  end
endmodule
