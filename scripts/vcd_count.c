/* toggles and time high between two instants, by the rules of read_activity in vcd.py
   usage: vcd_count TRACE CODES START END, with one "code size" a line in CODES and END possibly inf */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef struct {
    uint64_t key;
    int size;
    int known;
    size_t bits;
    size_t listed;
} Signal;

/* each bit's state, with the signals sorted by code, so that a trace that writes its changes in code order
   walks memory forward */
static Signal *signals;
static size_t count;
static char *values;
static double *roses;
static double *highs;
static long long *toggles;
static size_t *listing;

/* codes of up to three characters index a table directly, longer ones go through a hash */
#define DIRECT (1 + 94 * (1 + 95 + 95 * 95))
static int32_t *direct;
static uint64_t *hashed_keys;
static int32_t *hashed;
static size_t slots;

/* a code as a number in base 95 with digits 1 to 94, distinct for every code of up to nine characters */
static int key_of(const char *code, size_t length, uint64_t *key)
{
    uint64_t value = 0, scale = 1;
    if (length == 0 || length > 9)
        return 0;
    for (size_t index = 0; index < length; index++) {
        unsigned char digit = (unsigned char)code[index];
        if (digit < 33 || digit > 126)
            return 0;
        value += (digit - 32) * scale;
        scale *= 95;
    }
    *key = value;
    return 1;
}

static size_t slot_of(uint64_t key)
{
    return (size_t)((key * 0x9E3779B97F4A7C15ULL) >> 20) & (slots - 1);
}

static Signal *find(const char *code, size_t length)
{
    uint64_t key;
    if (!key_of(code, length, &key))
        return NULL;
    if (key < DIRECT)
        return direct[key] < 0 ? NULL : &signals[direct[key]];
    for (size_t slot = slot_of(key);; slot = (slot + 1) & (slots - 1)) {
        if (hashed[slot] < 0)
            return NULL;
        if (hashed_keys[slot] == key)
            return &signals[hashed[slot]];
    }
}

static void fail(const char *trace, const char *what, const char *line)
{
    if (line)
        fprintf(stderr, "%s: %s '%.60s'\n", trace, what, line);
    else
        fprintf(stderr, "%s: %s\n", trace, what);
    exit(2);
}

static int by_key(const void *left, const void *right)
{
    uint64_t one = ((const Signal *)left)->key, other = ((const Signal *)right)->key;
    return (one > other) - (one < other);
}

static void read_codes(const char *path)
{
    FILE *stream = fopen(path, "r");
    if (!stream)
        fail(path, "cannot open", NULL);
    size_t capacity = 1024;
    signals = malloc(capacity * sizeof *signals);
    char code[256];
    int size;
    while (fscanf(stream, "%255s %d", code, &size) == 2) {
        if (size < 1)
            fail(path, "a signal of no bits:", code);
        if (count == capacity)
            signals = realloc(signals, (capacity *= 2) * sizeof *signals);
        Signal *signal = &signals[count++];
        if (!key_of(code, strlen(code), &signal->key))
            fail(path, "a code longer than nine characters or outside the printable ones:", code);
        signal->size = size;
        signal->listed = count - 1;
        /* scalars start unknown; vectors have no value until their first change */
        signal->known = size == 1;
    }
    fclose(stream);
    qsort(signals, count, sizeof *signals, by_key);

    size_t bits = 0;
    listing = malloc((count + 1) * sizeof *listing);
    for (size_t index = 0; index < count; index++) {
        if (index && signals[index].key == signals[index - 1].key)
            fail(path, "a code listed twice", NULL);
        signals[index].bits = bits;
        bits += signals[index].size;
        listing[signals[index].listed] = index;
    }
    values = malloc(bits + 1);
    memset(values, 'x', bits);
    roses = calloc(bits + 1, sizeof *roses);
    highs = calloc(bits + 1, sizeof *highs);
    toggles = calloc(bits + 1, sizeof *toggles);

    direct = malloc(DIRECT * sizeof *direct);
    memset(direct, 0xff, DIRECT * sizeof *direct);
    for (slots = 16; slots < 2 * count; slots *= 2)
        ;
    hashed_keys = calloc(slots, sizeof *hashed_keys);
    hashed = malloc(slots * sizeof *hashed);
    memset(hashed, 0xff, slots * sizeof *hashed);
    for (size_t index = 0; index < count; index++) {
        uint64_t key = signals[index].key;
        if (key < DIRECT) {
            direct[key] = (int32_t)index;
            continue;
        }
        size_t slot = slot_of(key);
        while (hashed[slot] >= 0)
            slot = (slot + 1) & (slots - 1);
        hashed_keys[slot] = key;
        hashed[slot] = (int32_t)index;
    }
}

static int unknown(char bit)
{
    return bit == 'x' || bit == 'z';
}

int main(int argc, char **argv)
{
    if (argc != 5) {
        fprintf(stderr, "usage: vcd_count TRACE CODES START END\n");
        return 2;
    }
    const char *trace = argv[1];
    read_codes(argv[2]);
    double start = strtod(argv[3], NULL);
    double end = strcmp(argv[4], "inf") == 0 ? INFINITY : strtod(argv[4], NULL);
    size_t bits = count ? signals[count - 1].bits + signals[count - 1].size : 0;
    for (size_t bit = 0; bit < bits; bit++)
        roses[bit] = start;

    FILE *stream = fopen(trace, "r");
    if (!stream)
        fail(trace, "cannot open", NULL);
    static char buffer[1 << 22];
    setvbuf(stream, buffer, _IOFBF, sizeof buffer);
    char *line = NULL;
    size_t capacity = 0;
    ssize_t length;
    int header = 1;
    long long time = 0, last = 0, first = 0;
    int started = 0, counting = 0;
    char *padded = NULL;
    size_t padded_size = 0;

    while ((length = getline(&line, &capacity, stream)) > 0) {
        while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r'))
            line[--length] = 0;
        if (header) {
            header = strstr(line, "$enddefinitions") == NULL;
            continue;
        }
        char head = length ? line[0] : '\n';
        if (head == '0' || head == '1' || head == 'x' || head == 'z') {
            Signal *signal = find(line + 1, length - 1);
            if (!signal || signal->size != 1 || values[signal->bits] == head)
                continue;
            size_t at = signal->bits;
            char old = values[at];
            values[at] = head;
            if (!counting)
                continue;
            if (old == '1')
                highs[at] += (double)time - roses[at];
            else if (head == '1')
                roses[at] = (double)time;
            if (unknown(old) || unknown(head))
                continue;
            toggles[at]++;
        } else if (head == '#') {
            char *rest;
            time = strtoll(line + 1, &rest, 10);
            while (*rest == ' ' || *rest == '\t')
                rest++;
            if (rest == line + 1 || *rest)
                fail(trace, "cannot read the line", line);
            if (!started) {
                /* the values at the first instant are the trace's starting state */
                started = 1;
                first = time;
                if ((double)first > start) {
                    start = (double)first;
                    for (size_t bit = 0; bit < bits; bit++)
                        roses[bit] = start;
                }
            }
            if ((double)time > end)
                break;
            last = time;
            counting = (double)time > start;
        } else if (head == 'b' || head == 'B') {
            char *digits = line + 1;
            while (*digits == ' ')
                digits++;
            char *space = strchr(digits, ' ');
            if (!space || space == digits)
                fail(trace, "cannot read the line", line);
            size_t width = space - digits;
            char *code = space + 1;
            while (*code == ' ')
                code++;
            size_t code_length = strcspn(code, " ");
            if (code_length == 0 || code[code_length + strspn(code + code_length, " ")])
                fail(trace, "cannot read the line", line);
            Signal *signal = find(code, code_length);
            if (!signal || signal->size == 1)
                continue;
            size_t size = signal->size;
            if (width > size)
                fail(trace, "a value wider than its signal:", line);
            if (padded_size < size + 1)
                padded = realloc(padded, padded_size = size + 1);
            char fill = strchr("xzXZ", digits[0]) ? digits[0] : '0';
            memset(padded, fill, size - width);
            memcpy(padded + size - width, digits, width);
            padded[size] = 0;
            int known = signal->known;
            signal->known = 1;
            char *value = values + signal->bits;
            if (!known || !counting) {
                memcpy(value, padded, size);
                continue;
            }
            for (size_t bit = 0; bit < size; bit++) {
                char before = value[bit], after = padded[bit];
                size_t at = signal->bits + bit;
                if (before == after)
                    continue;
                if (before == '1')
                    highs[at] += (double)time - roses[at];
                else if (after == '1')
                    roses[at] = (double)time;
                if ((before == '0' || before == '1') && (after == '0' || after == '1'))
                    toggles[at]++;
            }
            memcpy(value, padded, size);
        } else if (head == 'X' || head == 'Z') {
            Signal *signal = find(line + 1, length - 1);
            if (signal && signal->size == 1) {
                size_t at = signal->bits;
                if (values[at] == '1' && counting)
                    highs[at] += (double)time - roses[at];
                values[at] = 'x';
            }
        } else if (!head || !strchr("rR$ \n", head)) {
            fail(trace, "cannot read the line", line);
        }
    }
    if (header)
        fail(trace, "the header does not end", NULL);
    fclose(stream);

    double finish = isinf(end) ? (double)last : fmin(end, (double)last);
    printf("window %.17g %.17g %lld\n", start, finish, last);
    for (size_t index = 0; index < count; index++) {
        Signal *signal = &signals[listing[index]];
        for (int bit = 0; bit < signal->size; bit++) {
            size_t at = signal->bits + bit;
            double high = highs[at];
            if (values[at] == '1')
                high += finish - roses[at];
            printf(bit ? " %lld %.17g" : "%lld %.17g", toggles[at], high);
        }
        putchar('\n');
    }
    return 0;
}
