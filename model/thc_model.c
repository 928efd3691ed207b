#include "thc_model.h"

#include <stdarg.h>
#include <stdio.h>
#include <string.h>

#include "thc_tables.h"

enum { LINE_SHIFT, LINE_HOLD, LINE_DOUBLE };

/* samples after a BYPASS write during which the output must not depend on when it lands */
#define BYPASS_WINDOW 48

/* the interface asks for this lead of r[j] over the receive sample that reads it */
#define HISTORY_LEAD 120

#define NEVER (-((int64_t)1 << 40))

static void apply_boundary(thc_model *model);

static int64_t rnd(int64_t value, int shift)
{
    if (shift == 0)
        return value;
    return (value + ((int64_t)1 << (shift - 1))) >> shift;
}

static int64_t sat(int64_t value, int bits)
{
    int64_t high = ((int64_t)1 << (bits - 1)) - 1;
    int64_t low = -high - 1;
    return value > high ? high : value < low ? low : value;
}

static int64_t wlam(int64_t value, int m)
{
    return value - rnd(value, m);
}

static int64_t magnitude(int64_t value)
{
    return value < 0 ? -value : value;
}

static void fail(thc_model *model, const char *format, ...)
{
    va_list args;

    if (model->errors++ > 0)
        return;
    va_start(args, format);
    vsnprintf(model->error_text, sizeof model->error_text, format, args);
    va_end(args);
}

thc_params thc_default_params(int lanes)
{
    thc_params params;

    params.lanes = lanes;
    params.replay_solves = lanes >= 6 ? 2 : 1;
    params.unscaled_first = 0;
    return params;
}

void thc_init(thc_model *model, thc_params params)
{
    memset(model, 0, sizeof *model);
    model->params = params;
    thc_reset(model);
}

void thc_reset(thc_model *model)
{
    thc_params params = model->params;
    int lanes = params.lanes;
    int r_rounds = (36 + lanes - 1) / lanes;
    int c_rounds = (32 + lanes - 1) / lanes;

    memset(model, 0, sizeof *model);
    model->params = params;
    model->rounds = r_rounds + c_rounds;
    model->passes = (THC_CAPTURE * model->rounds + 3071) / 3072;

    model->ctrl_staged = THC_CTRL_RESET;
    model->gain_staged = 8;
    model->steer_min_staged = 0x1000;
    model->steer_ratio_staged = 16;

    model->bypass = 1;
    model->order = 2;
    model->lambda_m = 4;
    model->nco_gain = 8;
    model->steer_min = 0x1000;
    model->steer_ratio = 16;
    model->first_update_sample = -1;

    thc_reference_reset(&model->reference);
    for (int address = 0; address < THC_HISTORY; address++)
        model->history_index[address] = -1;
    for (int k = 0; k < THC_TAPS; k++)
        model->line_valid[k] = 1;

    model->lanes_last = NEVER;
    model->bypass_sample = -1;
}

/* reference path */

void thc_reference_reset(thc_reference_path *path)
{
    memset(path, 0, sizeof *path);
}

static thc_complex harmonic(thc_complex b, int order)
{
    thc_complex square, cube;

    square.re = sat(rnd(b.re * b.re - b.im * b.im, 15), 16);
    square.im = sat(rnd(b.re * b.im, 14), 16);
    if (order == 2)
        return square;
    cube.re = sat(rnd(square.re * b.re - square.im * b.im, 15), 16);
    cube.im = sat(rnd(square.re * b.im + square.im * b.re, 15), 16);
    return cube;
}

static thc_complex mix(thc_reference_path *path, thc_complex h, uint32_t fcw)
{
    unsigned u = path->phase >> 22;
    unsigned quadrant = u >> 8;
    unsigned i = u & 255;
    int64_t low = thc_sine_table[i];
    int64_t high = thc_sine_table[255 - i];
    int64_t sine, cosine;
    thc_complex y;

    switch (quadrant) {
    case 0: sine = low; cosine = high; break;
    case 1: sine = high; cosine = -low; break;
    case 2: sine = -low; cosine = -high; break;
    default: sine = -high; cosine = low; break;
    }
    y.re = sat(rnd(h.re * cosine - h.im * sine, 15), 16);
    y.im = sat(rnd(h.re * sine + h.im * cosine, 15), 16);
    path->phase += fcw;
    return y;
}

static void push(thc_complex *line, int length, thc_complex value)
{
    memmove(line + 1, line, (size_t)(length - 1) * sizeof *line);
    line[0] = value;
}

static thc_complex interpolate(const thc_complex *a)
{
    thc_complex b = { 0, 0 };

    for (int i = 0; i < 6; i++) {
        b.re += thc_halfband_11[i] * a[i].re;
        b.im += thc_halfband_11[i] * a[i].im;
    }
    b.re = sat(rnd(b.re, 15), 16);
    b.im = sat(rnd(b.im, 15), 16);
    return b;
}

static thc_complex decimate(const thc_complex *y)
{
    thc_complex r = { 32768 * y[11].re, 32768 * y[11].im };

    for (int i = 0; i < 12; i++) {
        r.re += thc_halfband_23[i] * y[2 * i].re;
        r.im += thc_halfband_23[i] * y[2 * i].im;
    }
    r.re = sat(rnd(r.re, 16), 16);
    r.im = sat(rnd(r.im, 16), 16);
    return r;
}

static void harmonic_pair(thc_reference_path *path, thc_complex b_even, thc_complex b_odd, int order, uint32_t fcw)
{
    push(path->y, 24, mix(path, harmonic(b_even, order), fcw));
    push(path->y, 24, mix(path, harmonic(b_odd, order), fcw));
}

void thc_reference_step(thc_reference_path *path, thc_complex x, int order, uint32_t fcw, thc_complex r[2])
{
    thc_complex a_even = { 0, 0 };

    push(path->x, 12, x);
    for (int i = 0; i < 12; i++) {
        a_even.re += thc_halfband_23[i] * path->x[i].re;
        a_even.im += thc_halfband_23[i] * path->x[i].im;
    }
    a_even.re = sat(rnd(a_even.re, 15), 16);
    a_even.im = sat(rnd(a_even.im, 15), 16);

    push(path->a, 8, a_even);
    harmonic_pair(path, interpolate(path->a), path->a[2], order, fcw);
    r[0] = decimate(path->y);

    push(path->a, 8, path->x[5]);
    harmonic_pair(path, interpolate(path->a), path->a[2], order, fcw);
    r[1] = decimate(path->y);
}

/* history and reference line */

void thc_transmit(thc_model *model, long long cycle, thc_complex x)
{
    thc_complex r[2];

    /* a strobe in the apply edge's own cycle still sees the old order and word */
    if (model->apply_pending && model->apply_cycle < cycle)
        apply_boundary(model);

    thc_reference_step(&model->reference, x, model->order, model->fcw, r);
    for (int i = 0; i < 2; i++) {
        int64_t index = 2 * model->tx_count + i;
        int address = (int)(index & (THC_HISTORY - 1));

        model->history[address] = r[i];
        model->history_index[address] = index;
        model->history_cycle[address] = cycle;
    }
    model->tx_count++;
}

static void line_read(thc_model *model, int64_t index, long long cycle)
{
    thc_complex zero = { 0, 0 };
    int address = (int)(index & (THC_HISTORY - 1));

    push(model->line, THC_TAPS, zero);
    memmove(model->line_valid + 1, model->line_valid, (THC_TAPS - 1) * sizeof *model->line_valid);
    model->line_valid[0] = 1;
    if (index < 0)
        return;
    if (model->history_index[address] != index) {
        model->line_valid[0] = 0;
        return;
    }
    model->line[0] = model->history[address];
    if (model->history_cycle[address] + HISTORY_LEAD > cycle)
        model->line_valid[0] = 0;
}

/* correlation lanes */

static int upper_entry(int j, int k)
{
    return j * 7 - j * (j - 1) / 2 + (k - j - 1);
}

static thc_complex conj_product(thc_complex a, thc_complex z)
{
    thc_complex p = { a.re * z.re + a.im * z.im, a.re * z.im - a.im * z.re };
    return p;
}

static int64_t scale(int64_t sum)
{
    return sat(rnd(sum, 12), 32);
}

static void lane_pass(thc_model *model, int buffer)
{
    const thc_complex *u = model->capture_u[buffer];
    thc_correlation_set *previous = &model->set[model->last_set];
    int target = model->last_set ^ 1;
    thc_correlation_set *next = &model->set[target];
    int m = model->lambda_m;
    int first = !model->store_valid;
    /* unscaled_first is the deliberately broken setting that the convergence checks must refuse */
    int64_t first_scale = model->params.unscaled_first ? 1 : (int64_t)1 << m;

    for (int j = 0; j < THC_TAPS; j++) {
        for (int k = j; k < THC_TAPS; k++) {
            thc_complex sum = { 0, 0 };

            for (int i = 7; i < THC_CAPTURE; i++) {
                thc_complex p = conj_product(u[i - j], u[i - k]);
                sum.re += p.re;
                sum.im += p.im;
            }
            if (j == k) {
                int64_t s32 = scale(sum.re);
                next->diagonal[j] = first ? sat(s32 * first_scale, 32)
                                          : sat(wlam(previous->diagonal[j], m) + s32, 32);
            } else {
                int entry = upper_entry(j, k);
                thc_complex s32 = { scale(sum.re), scale(sum.im) };

                if (first) {
                    next->upper[entry].re = sat(s32.re * first_scale, 32);
                    next->upper[entry].im = sat(s32.im * first_scale, 32);
                } else {
                    next->upper[entry].re = sat(wlam(previous->upper[entry].re, m) + s32.re, 32);
                    next->upper[entry].im = sat(wlam(previous->upper[entry].im, m) + s32.im, 32);
                }
            }
        }
    }

    for (int b = 0; b < THC_BRANCHES; b++) {
        const thc_complex *e = model->capture_e[buffer][b];

        for (int j = 0; j < THC_TAPS; j++) {
            thc_complex sum = { 0, 0 };
            thc_complex c32;

            for (int i = 7; i < THC_CAPTURE; i++) {
                thc_complex p = conj_product(u[i - j], e[i]);
                sum.re += p.re;
                sum.im += p.im;
            }
            c32.re = scale(sum.re);
            c32.im = scale(sum.im);
            if (first) {
                next->cross[b][j] = c32;
            } else {
                next->cross[b][j].re = sat(wlam(previous->cross[b][j].re, m) + c32.re, 32);
                next->cross[b][j].im = sat(wlam(previous->cross[b][j].im, m) + c32.im, 32);
            }
        }
    }

    model->store_valid = 1;
    model->last_set = target;
}

/* dcd solver */

static thc_complex column_entry(const thc_correlation_set *set, int j, int k, int shift)
{
    thc_complex value;

    if (j == k) {
        value.re = rnd(set->diagonal[k], shift);
        value.im = 0;
    } else if (j < k) {
        value.re = rnd(set->upper[upper_entry(j, k)].re, shift);
        value.im = rnd(set->upper[upper_entry(j, k)].im, shift);
    } else {
        value.re = rnd(set->upper[upper_entry(k, j)].re, shift);
        value.im = -rnd(set->upper[upper_entry(k, j)].im, shift);
    }
    return value;
}

static void apply_step(thc_complex rho[THC_TAPS], const thc_correlation_set *set, thc_step step, int shift)
{
    int k = step.position / 2;

    for (int j = 0; j < THC_TAPS; j++) {
        thc_complex column = column_entry(set, j, k, shift);

        if (step.position % 2 == 0) {
            rho[j].re = sat(rho[j].re - step.sign * column.re, 32);
            rho[j].im = sat(rho[j].im - step.sign * column.im, 32);
        } else {
            rho[j].re = sat(rho[j].re + step.sign * column.im, 32);
            rho[j].im = sat(rho[j].im - step.sign * column.re, 32);
        }
    }
}

static int64_t coordinate(const thc_complex rho[THC_TAPS], int p)
{
    return p % 2 == 0 ? rho[p / 2].re : rho[p / 2].im;
}

static void steer(thc_model *model, thc_solve_result *result)
{
    uint64_t energy[THC_TAPS];
    uint64_t total = 0;
    int64_t phi = 0;
    int peak = 0;
    int unique = 1;

    for (int k = 0; k < THC_TAPS; k++) {
        energy[k] = 0;
        for (int b = 0; b < THC_BRANCHES; b++) {
            thc_complex next = result->taps[b][k];
            thc_complex now = model->taps[b][k];

            energy[k] += (uint64_t)(next.re * next.re + next.im * next.im);
            phi += next.im * now.re - next.re * now.im;
        }
        total += energy[k];
    }
    for (int k = 1; k < THC_TAPS; k++) {
        if (energy[k] > energy[peak]) {
            peak = k;
            unique = 1;
        } else if (energy[k] == energy[peak]) {
            unique = 0;
        }
    }

    result->delay_step = 0;
    result->range = 0;
    if (model->delay_steer && (peak == 0 || peak == THC_TAPS - 1) && unique && energy[peak] / 4 > model->steer_min
        && 32 * energy[peak] > model->steer_ratio * total) {
        int step = peak == 0 ? -1 : 1;
        int delay = model->delay + step;

        if (delay < 0 || delay >= THC_HISTORY) {
            result->range = 1;
        } else {
            thc_complex zero = { 0, 0 };

            result->delay_step = step;
            for (int b = 0; b < THC_BRANCHES; b++) {
                thc_complex *w = result->taps[b];

                if (step > 0) {
                    memmove(w, w + 1, (THC_TAPS - 1) * sizeof *w);
                    w[THC_TAPS - 1] = zero;
                } else {
                    memmove(w + 1, w, (THC_TAPS - 1) * sizeof *w);
                    w[0] = zero;
                }
            }
        }
    }

    result->fcw = model->fcw;
    if (model->nco_steer)
        result->fcw = (uint32_t)(model->fcw + (uint64_t)rnd(phi, (int)model->nco_gain));
}

static void solve(thc_model *model, int set_index, int64_t apply_boundary)
{
    thc_correlation_set *set = &model->set[set_index];
    thc_solve_log entry;
    thc_solve_result *result = &model->result;
    int m = model->lambda_m;
    int replay = model->params.replay_solves < model->log_count ? model->params.replay_solves : model->log_count;

    memset(&entry, 0, sizeof entry);
    for (int b = 0; b < THC_BRANCHES; b++) {
        thc_complex rho[THC_TAPS];
        int64_t delta[2 * THC_TAPS] = { 0 };
        int e = 11;

        memcpy(rho, set->cross[b], sizeof rho);

        /* replay, older solve first */
        for (int older = replay; older >= 1; older--) {
            const thc_solve_log *logged = &model->log[model->log_count - older];

            for (int i = 0; i < logged->count[b]; i++) {
                thc_step step = logged->step[b][i];
                apply_step(rho, set, step, 12 + m - step.exponent);
            }
        }

        /* iterations */
        for (int update = 0; update < THC_MAX_STEPS; update++) {
            int p = 0;
            int k;
            int64_t bound;
            thc_step step;

            for (int q = 1; q < 2 * THC_TAPS; q++)
                if (magnitude(coordinate(rho, q)) > magnitude(coordinate(rho, p)))
                    p = q;
            k = p / 2;
            while (e > 0 && magnitude(coordinate(rho, p)) <= rnd(set->diagonal[k], 13 - e))
                e--;
            bound = rnd(set->diagonal[k], 13 - e);
            if (magnitude(coordinate(rho, p)) <= bound)
                break;

            step.position = p;
            step.sign = coordinate(rho, p) > 0 ? 1 : -1;
            step.exponent = e;
            delta[p] += step.sign * ((int64_t)1 << e);
            entry.step[b][entry.count[b]++] = step;
            apply_step(rho, set, step, 12 - e);
        }

        memcpy(set->cross[b], rho, sizeof rho);
        for (int tap = 0; tap < THC_TAPS; tap++) {
            result->taps[b][tap].re = sat(model->taps[b][tap].re + delta[2 * tap], 16);
            result->taps[b][tap].im = sat(model->taps[b][tap].im + delta[2 * tap + 1], 16);
        }
    }

    if (model->log_count == THC_MAX_REPLAY) {
        memmove(model->log, model->log + 1, (THC_MAX_REPLAY - 1) * sizeof *model->log);
        model->log_count--;
    }
    model->log[model->log_count++] = entry;

    steer(model, result);
    result->valid = 1;
    result->boundary = apply_boundary;
}

/* apply edge */

static void clear_adaptation(thc_model *model)
{
    model->store_valid = 0;
    model->log_count = 0;
    model->waiting_count = 0;
    model->lanes_last = NEVER;
}

static void apply_boundary(thc_model *model)
{
    int64_t boundary = model->rx_count / THC_CAPTURE;
    int software_clear = model->clear_requested;
    int step_clear = 0;
    int ended = model->recording;
    int ended_buffer = model->record_buffer;
    uint32_t ctrl = model->ctrl_staged;

    model->apply_pending = 0;
    if (model->recording)
        model->record_buffer ^= 1;
    model->recording = 0;

    /* staged fields */
    model->adapt = (ctrl & THC_CTRL_ADAPT) != 0;
    model->delay_steer = (ctrl & THC_CTRL_DELAY_STEER) != 0;
    model->nco_steer = (ctrl & THC_CTRL_NCO_STEER) != 0;
    model->order = (ctrl & THC_CTRL_ORDER) ? 3 : 2;
    model->lambda_m = (int)((ctrl >> 8) & 7);
    if (model->lambda_m == 0)
        model->lambda_m = 1;
    model->nco_gain = model->gain_staged;
    model->steer_min = model->steer_min_staged;
    model->steer_ratio = model->steer_ratio_staged;

    /* solve result for this boundary */
    if (model->result.valid && model->result.boundary == boundary) {
        model->result.valid = 0;
        if (!software_clear) {
            memcpy(model->taps, model->result.taps, sizeof model->taps);
            if (model->result.delay_step != 0) {
                model->delay += model->result.delay_step;
                model->line_action = model->result.delay_step > 0 ? LINE_HOLD : LINE_DOUBLE;
                model->status |= THC_STATUS_STEPPED;
                step_clear = 1;
            }
            if (model->result.range)
                model->status |= THC_STATUS_RANGE;
            model->fcw = model->result.fcw;
            model->update_count++;
            model->update_sample = (uint32_t)((boundary * THC_CAPTURE) & 0xffff);
            if (model->first_update_sample < 0)
                model->first_update_sample = boundary * THC_CAPTURE;
        }
    }

    /* software delay and nco word */
    if (model->delay_written) {
        model->delay = (int)model->delay_staged;
        model->line_action = LINE_SHIFT;
    }
    if (model->fcw_written)
        model->fcw = model->fcw_staged;
    if (model->reference_changed)
        model->first_good = 2 * model->tx_count + 11;
    model->delay_written = 0;
    model->fcw_written = 0;
    model->clear_requested = 0;
    model->reference_changed = 0;

    if (software_clear || step_clear) {
        clear_adaptation(model);
        ended = 0;
    }

    /* capture that starts here */
    if (model->adapt && boundary * THC_CAPTURE - model->delay >= model->first_good
        && boundary - model->lanes_last >= model->passes) {
        model->recording = 1;
        model->recording_capture = boundary;
        model->lanes_last = boundary;
    }

    /* solve of the capture whose pass has finished */
    for (int i = 0; i < model->waiting_count; i++) {
        if (model->waiting[i].boundary == boundary) {
            solve(model, model->waiting[i].set, boundary + 1);
            memmove(model->waiting + i, model->waiting + i + 1,
                    (size_t)(model->waiting_count - i - 1) * sizeof *model->waiting);
            model->waiting_count--;
            break;
        }
    }

    /* pass of the capture that has just ended */
    if (ended) {
        lane_pass(model, ended_buffer);
        if (model->waiting_count == THC_MAX_WAITING) {
            fail(model, "solve queue overflow at boundary %lld", (long long)boundary);
            return;
        }
        model->waiting[model->waiting_count].set = model->last_set;
        model->waiting[model->waiting_count].boundary = boundary - 1 + model->passes + 1;
        model->waiting_count++;
    }
}

/* receive samples */

void thc_receive(thc_model *model, long long cycle, const thc_complex in[THC_BRANCHES], thc_complex out[THC_BRANCHES])
{
    int64_t n = model->rx_count;
    int64_t index;
    int position = (int)(n % THC_CAPTURE);

    if (model->apply_pending && model->apply_cycle <= cycle)
        apply_boundary(model);

    /* reference line */
    index = n - model->delay;
    if (model->line_action == LINE_DOUBLE) {
        line_read(model, index - 1, cycle);
        line_read(model, index, cycle);
    } else if (model->line_action == LINE_SHIFT) {
        line_read(model, index, cycle);
    }
    model->line_action = LINE_SHIFT;

    for (int k = 0; k < THC_TAPS; k++) {
        if (model->line_valid[k])
            continue;
        for (int b = 0; b < THC_BRANCHES; b++)
            if (model->taps[b][k].re != 0 || model->taps[b][k].im != 0)
                fail(model, "receive sample %lld uses reference line entry %d before it was written", (long long)n, k);
    }
    if (model->recording && !model->line_valid[0])
        fail(model, "capture records receive sample %lld before its reference was written", (long long)n);

    /* branches */
    for (int b = 0; b < THC_BRANCHES; b++) {
        thc_complex sum = { 0, 0 };
        thc_complex error;

        for (int k = 0; k < THC_TAPS; k++) {
            thc_complex w = model->taps[b][k];
            thc_complex v = model->line[k];

            sum.re += w.re * v.re - w.im * v.im;
            sum.im += w.re * v.im + w.im * v.re;
        }
        error.re = sat(in[b].re - sat(rnd(sum.re, 12), 16), 16);
        error.im = sat(in[b].im - sat(rnd(sum.im, 12), 16), 16);
        out[b] = model->bypass ? in[b] : error;

        if (n < model->bypass_window_end && (error.re != in[b].re || error.im != in[b].im))
            fail(model, "the BYPASS write at sample %lld changes receive sample %lld, where its timing is open",
                 (long long)model->bypass_sample, (long long)n);

        if (model->recording)
            model->capture_e[model->record_buffer][b][position] = error;
    }
    if (model->recording)
        model->capture_u[model->record_buffer][position] = model->line[0];

    /* the apply edge A_c is the clock edge one cycle after the cycle in which receive sample 256c - 1 is strobed */
    model->rx_count++;
    if (model->rx_count % THC_CAPTURE == 0) {
        model->apply_pending = 1;
        model->apply_cycle = cycle + 1;
    }
}

/* register interface */

static void take_pending_edge(thc_model *model)
{
    if (model->apply_pending)
        apply_boundary(model);
}

int thc_write(thc_model *model, unsigned address, unsigned size, uint32_t data)
{
    take_pending_edge(model);
    if (size != 2 || (address & 3) != 0)
        return 1;
    address &= 0xfff;

    switch (address) {
    case THC_CTRL: {
        uint32_t value = data & 0x71f;
        uint32_t changed = value ^ model->ctrl_staged;

        if (changed & (THC_CTRL_ORDER | 0x700))
            model->clear_requested = 1;
        if (changed & THC_CTRL_ORDER)
            model->reference_changed = 1;
        if (data & THC_CTRL_CLEAR)
            model->clear_requested = 1;
        if ((changed & THC_CTRL_BYPASS) != 0) {
            model->bypass = (value & THC_CTRL_BYPASS) != 0;
            model->bypass_sample = model->rx_count;
            model->bypass_window_end = model->rx_count + BYPASS_WINDOW;
        }
        model->ctrl_staged = value;
        return 0;
    }
    case THC_DELAY:
        model->delay_staged = data & 0x3ff;
        model->delay_written = 1;
        model->clear_requested = 1;
        return 0;
    case THC_NCO_FCW:
        model->fcw_staged = data;
        model->fcw_written = 1;
        model->clear_requested = 1;
        model->reference_changed = 1;
        return 0;
    case THC_NCO_GAIN:
        model->gain_staged = data & 0x1f;
        return 0;
    case THC_STEER_MIN:
        model->steer_min_staged = data;
        return 0;
    case THC_STEER_RATIO:
        model->steer_ratio_staged = data & 0x1f;
        return 0;
    case THC_STATUS:
        model->status &= ~(data & (THC_STATUS_RANGE | THC_STATUS_STEPPED));
        return 0;
    default:
        return 1;
    }
}

int thc_read(thc_model *model, unsigned address, unsigned size, uint32_t *data)
{
    take_pending_edge(model);
    *data = 0;
    if (size != 2 || (address & 3) != 0)
        return 1;
    address &= 0xfff;

    if (address >= THC_TAP && address < THC_TAP + 4 * THC_BRANCHES * THC_TAPS) {
        int i = (int)(address - THC_TAP) / 4;
        thc_complex w = model->taps[i / THC_TAPS][i % THC_TAPS];

        *data = ((uint32_t)(w.im & 0xffff) << 16) | (uint32_t)(w.re & 0xffff);
        return 0;
    }

    switch (address) {
    case THC_ID: *data = THC_ID_VALUE; return 0;
    case THC_CTRL: *data = model->ctrl_staged; return 0;
    case THC_DELAY: *data = (uint32_t)model->delay; return 0;
    case THC_NCO_FCW: *data = model->fcw; return 0;
    case THC_NCO_GAIN: *data = model->gain_staged; return 0;
    case THC_STEER_MIN: *data = model->steer_min_staged; return 0;
    case THC_STEER_RATIO: *data = model->steer_ratio_staged; return 0;
    case THC_STATUS: *data = model->status; return 0;
    case THC_UPDATE: *data = ((model->update_count & 0xffff) << 16) | model->update_sample; return 0;
    default: return 1;
    }
}
