  // reference path of the specification for a constant transmit word
  localparam real HALF_PI = 1.5707963267948966;
  localparam longint HALFBAND [12] = '{-70, 375, -1093, 2570, -5872, 20474, 20474, -5872, 2570, -1093, 375, -70};
  localparam int SETTLED_REFERENCE = 128;

  logic [31:0] tone_reference [0:MAX_RX-1];

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint part_re(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint part_im(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_word(input longint re, input longint im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic longint sine_entry(input int index);
    return longint'($floor(32767.0 * $sin(HALF_PI * (real'(index) + 0.5) / 256.0) + 0.5));
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] harmonic, input logic [31:0] phase);
    longint sine, cosine, h_re, h_im;
    logic [7:0] index;
    index = phase[29:22];
    case (phase[31:30])
      2'd0: begin sine = sine_entry(index); cosine = sine_entry(255 - index); end
      2'd1: begin sine = sine_entry(255 - index); cosine = -sine_entry(index); end
      2'd2: begin sine = -sine_entry(index); cosine = -sine_entry(255 - index); end
      default: begin sine = -sine_entry(255 - index); cosine = sine_entry(index); end
    endcase
    h_re = part_re(harmonic);
    h_im = part_im(harmonic);
    return pack_word(saturate(round_shift(h_re * cosine - h_im * sine, 15), 16),
                     saturate(round_shift(h_re * sine + h_im * cosine, 15), 16));
  endfunction

  // the interpolators pass a constant through unchanged once their delay lines are full, so only reference samples
  // from SETTLED_REFERENCE on are exact
  task automatic make_tone_reference(input logic [31:0] transmit, input bit order3, input logic [31:0] fcw,
                                     input int first_rotating, input int count);
    longint b_re, b_im, s_re, s_im, h_re, h_im, sum_re, sum_im;
    logic [31:0] harmonic;
    logic [31:0] phase;
    logic [31:0] mixed [];
    int k;

    b_re = part_re(transmit);
    b_im = part_im(transmit);
    s_re = saturate(round_shift(b_re * b_re - b_im * b_im, 15), 16);
    s_im = saturate(round_shift(b_re * b_im, 14), 16);
    h_re = s_re;
    h_im = s_im;
    if (order3) begin
      h_re = saturate(round_shift(s_re * b_re - s_im * b_im, 15), 16);
      h_im = saturate(round_shift(s_re * b_im + s_im * b_re, 15), 16);
    end
    harmonic = pack_word(h_re, h_im);

    mixed = new[2 * count + 2];
    phase = '0;
    foreach (mixed[m]) begin
      mixed[m] = mix(harmonic, phase);
      if (m / 4 >= first_rotating)
        phase += fcw;
    end

    for (int j = 0; j < count; j++) begin
      k = 2 * j - 10;
      sum_re = k >= 0 ? 32768 * part_re(mixed[k]) : 0;
      sum_im = k >= 0 ? 32768 * part_im(mixed[k]) : 0;
      for (int i = 0; i < 12; i++) begin
        k = 2 * j + 1 - 2 * i;
        if (k >= 0) begin
          sum_re += HALFBAND[i] * part_re(mixed[k]);
          sum_im += HALFBAND[i] * part_im(mixed[k]);
        end
      end
      tone_reference[j] = pack_word(saturate(round_shift(sum_re, 16), 16), saturate(round_shift(sum_im, 16), 16));
    end
  endtask

  function automatic logic [31:0] tone_sample(input int index);
    return index < 0 ? 32'd0 : tone_reference[index];
  endfunction

  // residual of one sample with D = 0 and the taps read in its capture
  function automatic logic [31:0] tone_residual(input logic [31:0] received, input logic [31:0] taps [8],
                                                input int index);
    longint sum_re, sum_im;
    logic [31:0] line;
    sum_re = 0;
    sum_im = 0;
    for (int k = 0; k < 8; k++) begin
      line = tone_sample(index - k);
      sum_re += part_re(taps[k]) * part_re(line) - part_im(taps[k]) * part_im(line);
      sum_im += part_re(taps[k]) * part_im(line) + part_im(taps[k]) * part_re(line);
    end
    return pack_word(saturate(part_re(received) - saturate(round_shift(sum_re, 12), 16), 16),
                     saturate(part_im(received) - saturate(round_shift(sum_im, 12), 16), 16));
  endfunction
