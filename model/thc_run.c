#define _POSIX_C_SOURCE 200809L

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

#include "thc_model.h"

enum {
    PARAM_N_TX,
    PARAM_N_RX,
    PARAM_TX_START,
    PARAM_TX_PERIOD,
    PARAM_RX_START,
    PARAM_RX_PERIOD,
    PARAM_N_OPS,
    PARAM_CHECK_FROM,
    PARAM_FLAGS,
    PARAM_COUNT
};

enum { OP_WRITE = 1, OP_READ = 2, OP_WRITE_ERROR = 3, OP_READ_ERROR = 4 };

typedef struct {
    uint32_t word[4];
} wide_word;

typedef struct {
    uint32_t at_sample;
    unsigned kind;
    unsigned size;
    unsigned address;
    uint32_t data;
    uint32_t mask;
} bus_op;

static void die(const char *format, const char *detail)
{
    fprintf(stderr, "thc_run: ");
    fprintf(stderr, format, detail);
    fputc('\n', stderr);
    exit(2);
}

static char *join(const char *folder, const char *name)
{
    size_t length = strlen(folder) + strlen(name) + 2;
    char *path = malloc(length);

    snprintf(path, length, "%s/%s", folder, name);
    return path;
}

/* reads words of digits hex digits, each split into 32-bit parts with the lowest part first */
static wide_word *read_hex(const char *path, int digits, long *count)
{
    FILE *file = fopen(path, "r");
    char line[256];
    long size = 0, capacity = 1024;
    wide_word *words;

    if (!file)
        die("cannot open %s", path);
    words = malloc((size_t)capacity * sizeof *words);
    while (fgets(line, sizeof line, file)) {
        char *text = line;
        size_t length;

        while (*text == ' ' || *text == '\t')
            text++;
        length = strcspn(text, " \t\r\n");
        if (length == 0)
            continue;
        if ((int)length != digits || strspn(text, "0123456789abcdefABCDEF") < length)
            die("malformed word in %s", path);
        if (size == capacity) {
            capacity *= 2;
            words = realloc(words, (size_t)capacity * sizeof *words);
        }
        memset(&words[size], 0, sizeof words[size]);
        for (int part = 0; part * 8 < digits; part++) {
            char chunk[9];
            int start = digits - 8 * (part + 1);

            memcpy(chunk, text + start, 8);
            chunk[8] = 0;
            words[size].word[part] = (uint32_t)strtoul(chunk, NULL, 16);
        }
        size++;
    }
    fclose(file);
    *count = size;
    return words;
}

static FILE *open_output(const char *path)
{
    FILE *file = fopen(path, "w");

    if (!file)
        die("cannot write %s", path);
    return file;
}

static thc_complex unpack(uint32_t word)
{
    thc_complex value = { (int16_t)(word & 0xffff), (int16_t)(word >> 16) };
    return value;
}

static uint32_t pack(thc_complex value)
{
    return ((uint32_t)(value.im & 0xffff) << 16) | (uint32_t)(value.re & 0xffff);
}

/* the word takes effect from transmit sample first on, as after a write that applies at a boundary */
static int reference_mode(int order, uint32_t fcw, long first, const char *input, const char *output)
{
    long count;
    wide_word *tx = read_hex(input, 8, &count);
    FILE *file = open_output(output);
    thc_reference_path path;

    thc_reference_reset(&path);
    for (long t = 0; t < count; t++) {
        thc_complex r[2];

        thc_reference_step(&path, unpack(tx[t].word[0]), order, t < first ? 0 : fcw, r);
        fprintf(file, "%08x\n%08x\n", pack(r[0]), pack(r[1]));
    }
    fclose(file);
    free(tx);
    return 0;
}

static void trace_boundary(FILE *trace, thc_model *model, long boundary)
{
    fprintf(trace, "%ld %d %u %u %u", boundary, model->delay, model->fcw, model->update_count, model->status);
    for (int b = 0; b < THC_BRANCHES; b++)
        for (int k = 0; k < THC_TAPS; k++)
            fprintf(trace, " %lld %lld", (long long)model->taps[b][k].re, (long long)model->taps[b][k].im);
    fputc('\n', trace);
}

static int run_op(thc_model *model, bus_op *op, long number)
{
    int error;

    if (op->kind == OP_WRITE || op->kind == OP_WRITE_ERROR) {
        error = thc_write(model, op->address, op->size, op->data);
        if (error != (op->kind == OP_WRITE_ERROR)) {
            fprintf(stderr, "thc_run: op %ld (write 0x%03x) gives %s\n", number, op->address, error ? "ERROR" : "OKAY");
            return 1;
        }
    } else if (op->kind == OP_READ || op->kind == OP_READ_ERROR) {
        uint32_t data;

        error = thc_read(model, op->address, op->size, &data);
        if (error != (op->kind == OP_READ_ERROR)) {
            fprintf(stderr, "thc_run: op %ld (read 0x%03x) gives %s\n", number, op->address, error ? "ERROR" : "OKAY");
            return 1;
        }
        op->data = error ? 0 : data;
    } else {
        fprintf(stderr, "thc_run: op %ld has unknown kind %u\n", number, op->kind);
        return 1;
    }
    return 0;
}

static void usage(void)
{
    fprintf(stderr, "usage: thc_run [-f] [-u] [-t TRACE] [-l LANES] [-n REPLAY] CASE_DIR\n"
                    "       thc_run -x ORDER FCW TX_HEX REF_HEX [FIRST]\n");
    exit(2);
}

int main(int argc, char **argv)
{
    const char *trace_path = NULL;
    int figures = 0, lanes = 6, replay = -1, unscaled = 0, option;
    long count, n_tx, n_rx, n_ops;
    uint32_t params[PARAM_COUNT];
    wide_word *words, *tx, *rx, *op_words;
    bus_op *ops;
    thc_model *model;
    FILE *trace = NULL, *file;
    const char *folder;
    int status = 0;

    if ((argc == 6 || argc == 7) && strcmp(argv[1], "-x") == 0)
        return reference_mode(atoi(argv[2]), (uint32_t)strtoul(argv[3], NULL, 0), argc == 7 ? atol(argv[6]) : 0,
                              argv[4], argv[5]);

    while ((option = getopt(argc, argv, "ft:l:n:u")) != -1) {
        switch (option) {
        case 'f': figures = 1; break;
        case 't': trace_path = optarg; break;
        case 'l': lanes = atoi(optarg); break;
        case 'n': replay = atoi(optarg); break;
        case 'u': unscaled = 1; break;
        default: usage();
        }
    }
    if (optind != argc - 1 || lanes < 1 || replay > THC_MAX_REPLAY)
        usage();
    folder = argv[optind];

    words = read_hex(join(folder, "params.hex"), 8, &count);
    if (count < PARAM_COUNT)
        die("%s/params.hex is short", folder);
    for (int i = 0; i < PARAM_COUNT; i++)
        params[i] = words[i].word[0];
    free(words);

    tx = read_hex(join(folder, "tx.hex"), 8, &n_tx);
    rx = read_hex(join(folder, "rx.hex"), 32, &n_rx);
    op_words = read_hex(join(folder, "ops.hex"), 32, &n_ops);
    if (n_tx != (long)params[PARAM_N_TX] || n_rx != (long)params[PARAM_N_RX] || n_ops != (long)params[PARAM_N_OPS])
        die("%s: file lengths differ from params.hex", folder);

    ops = calloc((size_t)n_ops + 1, sizeof *ops);
    for (long i = 0; i < n_ops; i++) {
        ops[i].at_sample = op_words[i].word[3];
        ops[i].kind = op_words[i].word[2] >> 24;
        ops[i].size = (op_words[i].word[2] >> 16) & 0xff;
        ops[i].address = op_words[i].word[2] & 0xffff;
        ops[i].data = op_words[i].word[1];
        ops[i].mask = op_words[i].word[0];
        if (i > 0 && ops[i].at_sample < ops[i - 1].at_sample)
            die("%s: ops are not in at_sample order", folder);
    }

    {
        thc_params model_params = thc_default_params(lanes);

        if (replay >= 0)
            model_params.replay_solves = replay;
        model_params.unscaled_first = unscaled;
        model = malloc(sizeof *model);
        thc_init(model, model_params);
    }
    if (trace_path)
        trace = open_output(trace_path);

    file = open_output(join(folder, "out.hex"));
    {
        long long tx_start = params[PARAM_TX_START], tx_period = params[PARAM_TX_PERIOD];
        long long rx_start = params[PARAM_RX_START], rx_period = params[PARAM_RX_PERIOD];
        long t = 0, next_op = 0;

        for (long n = 0; n <= n_rx; n++) {
            if (next_op < n_ops && (ops[next_op].at_sample <= n || n == n_rx)) {
                /* ops travel for many cycles, so every strobe up to the apply edge is in first */
                if (n > 0)
                    while (t < n_tx && tx_start + t * tx_period <= rx_start + (n - 1) * rx_period + 1) {
                        thc_transmit(model, tx_start + t * tx_period, unpack(tx[t].word[0]));
                        t++;
                    }
                while (next_op < n_ops && (ops[next_op].at_sample <= n || n == n_rx)) {
                    status |= run_op(model, &ops[next_op], next_op);
                    next_op++;
                }
            }
            if (n == n_rx)
                break;

            while (t < n_tx && tx_start + t * tx_period <= rx_start + n * rx_period) {
                thc_transmit(model, tx_start + t * tx_period, unpack(tx[t].word[0]));
                t++;
            }

            {
                thc_complex in[THC_BRANCHES], out[THC_BRANCHES];

                for (int b = 0; b < THC_BRANCHES; b++)
                    in[b] = unpack(rx[n].word[b]);
                thc_receive(model, rx_start + n * rx_period, in, out);
                fprintf(file, "%08x%08x%08x%08x\n", pack(out[3]), pack(out[2]), pack(out[1]), pack(out[0]));
            }
            if (trace && n % THC_CAPTURE == 0)
                trace_boundary(trace, model, n / THC_CAPTURE);
        }
    }
    fclose(file);
    if (trace)
        fclose(trace);

    file = open_output(join(folder, "ops.hex"));
    for (long i = 0; i < n_ops; i++)
        fprintf(file, "%08x%02x%02x%04x%08x%08x\n", ops[i].at_sample, ops[i].kind, ops[i].size, ops[i].address,
                ops[i].data, ops[i].mask);
    fclose(file);

    if (figures) {
        file = open_output(join(folder, "figures.hex"));
        fprintf(file, "%08x\n%08x\n%08x\n", (uint32_t)(THC_CAPTURE * params[PARAM_RX_PERIOD]),
                (uint32_t)model->first_update_sample, model->update_count);
        fclose(file);
    }

    if (model->errors) {
        fprintf(stderr, "thc_run: %s: %s\n", folder, model->error_text);
        status = 1;
    }
    return status;
}
